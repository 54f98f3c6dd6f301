#!/bin/sh
# ============================================================================
# acquisition_no_loss_count.sh       Acquisition check with a loss count of 0
# ============================================================================

# Runs model/check_acquisition.py with UNLOCK 0x0020, so that every change to
# tracking ends at the channel's next decided symbol, and expects it to fail
# on returns to acquisition.
set -u
log=${MODEL_BUILD:-build/model}/acquisition_no_loss_count.log
mkdir -p "$(dirname "$log")"

python3 model/check_acquisition.py --trials 4 --unlock 0x0020 --jobs "${JOBS:-4}" > "$log" 2>&1
status=$?
cat "$log"
if [ $status -eq 1 ] && grep -q "back to acquisition 1 symbols later" "$log"; then
    echo "check_acquisition rejected the loss count of 0 as expected"
    exit 0
fi
echo "check_acquisition did not reject the loss count of 0 (status $status)"
exit 1
