# Views for review, which make views-commit copies from the build into
# views/ (flow/views.mk). Each is compared with the copy that the last
# make views wrote, headed the same way.
[[rebuilt]]
committed = "views/sigatoka.lef"
built = "build/backend/views/review/sigatoka.lef"

[[rebuilt]]
committed = "views/sigatoka_*.lib"
built = "build/backend/views/review/sigatoka_*.lib"

[[rebuilt]]
committed = "views/sigatoka_*.sdc"
built = "build/backend/views/review/sigatoka_*.sdc"
