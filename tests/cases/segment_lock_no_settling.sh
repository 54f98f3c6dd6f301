#!/bin/sh
# ============================================================================
# segment_lock_no_settling.sh        Lock check without settling evaluations
# ============================================================================

# Runs model/check_segment_lock.py with no settling evaluations after the
# clear and expects it to fail on locks declared on data positions.
set -u
log=${MODEL_BUILD:-build/model}/segment_lock_no_settling.log
mkdir -p "$(dirname "$log")"

python3 model/check_segment_lock.py --starts 144 --settle 0 --jobs "${JOBS:-4}" > "$log" 2>&1
status=$?
cat "$log"
if [ $status -eq 1 ] && grep -q "^on a noise or data position [1-9]" "$log"; then
    echo "check_segment_lock rejected the rule without settling as expected"
    exit 0
fi
echo "check_segment_lock did not reject the rule without settling (status $status)"
exit 1
