# Views of release 1.1 for review, which make eco-views-commit copies from
# the ECO's build into views/1.1/ (eco/eco.mk)
[[rebuilt]]
committed = "views/1.1/sigatoka.lef"
built = "build/eco/backend/views/review/sigatoka.lef"

[[rebuilt]]
committed = "views/1.1/sigatoka_*.lib"
built = "build/eco/backend/views/review/sigatoka_*.lib"

[[rebuilt]]
committed = "views/1.1/sigatoka_*.sdc"
built = "build/eco/backend/views/review/sigatoka_*.sdc"
