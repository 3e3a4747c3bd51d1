#!/bin/sh
# Spares used as listed: check_placed must pass them
set -e
mkdir -p build/checks/cases
echo "spares_used: writing the case from build/flow/db/3_place.odb"
CASE_IN=build/flow/db/3_place.odb CASE_FAULT=used CASE_OUT=build/checks/cases/spares_used.odb \
    CASE_LIST=build/checks/cases/spares_used.txt openroad -no_init -no_splash -exit tests/cases/spares_broken.tcl \
    > build/checks/cases/spares_used_case.log 2>&1
echo "spares_used: checking the case with its ECO list"
openroad -no_init -no_splash -exit -threads 1 -python scripts/check_placed.py --floorplan build/flow/db/2_taps.odb \
    --odb build/checks/cases/spares_used.odb --settings flow/config.mk --used-spares build/checks/cases/spares_used.txt
