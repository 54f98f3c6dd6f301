#!/bin/sh
# ============================================================================
# acquisition_loop_before.sh    Acquisition check on the loop before its mend
# ============================================================================

# Runs model/check_acquisition.py with TIMING_GAIN 0x0042, the loop of the
# bench vector sets (no integrator before tracking, the acquisition gains in
# tracking, the full timing seed, no restart of the pilot stage), over the
# first 256 starts of each offset and sign without the named starts, and
# expects it to fail with the 13 misses of that loop.
set -u
log=${MODEL_BUILD:-build/model}/acquisition_loop_before.log
mkdir -p "$(dirname "$log")"

python3 model/check_acquisition.py --trials 256 --named-trials 0 --timing-gain 0x0042 --jobs "${JOBS:-14}" > "$log" 2>&1
status=$?
cat "$log"
if [ $status -eq 1 ] && grep -q "^FAIL 13 of 1024 starts" "$log"; then
    echo "check_acquisition rejected the loop before its mend as expected"
    exit 0
fi
echo "check_acquisition did not give the 13 misses of the loop before its mend (status $status)"
exit 1
