# Views of release 2.1 for review, which make eco-views-commit copies from
# the ECO's build into views/2.1/ (eco/eco.mk)
[[rebuilt]]
committed = "views/2.1/sigatoka.lef"
built = "build/eco2/backend/views/review/sigatoka.lef"

[[rebuilt]]
committed = "views/2.1/sigatoka_*.lib"
built = "build/eco2/backend/views/review/sigatoka_*.lib"

[[rebuilt]]
committed = "views/2.1/sigatoka_*.sdc"
built = "build/eco2/backend/views/review/sigatoka_*.sdc"
