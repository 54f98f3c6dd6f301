#!/bin/sh
# ============================================================================
# recovery_without_guard.sh          Recovery check on a model without guard
# ============================================================================

# Copies the model, takes the |CQ| comparison out of the polarity check and
# the carrier seed, and expects check_recovery.py to fail on the timing
# slips (wrong polarity flips) and the zero input (a seed of about 100
# degrees).
set -u
work=${MODEL_BUILD:-build/model}/recovery_without_guard
log=$work.log
rm -rf "$work"
mkdir -p "$work"
cp model/*.py "$work"/
sed -i -e 's/if ci < 0 and -ci > abs(cq):/if ci < 0:/' \
       -e 's/vector_angle(ci, cq) if abs(ci) > abs(cq) else 0/vector_angle(ci, cq)/' "$work/correlator.py"
if cmp -s model/correlator.py "$work/correlator.py"; then
    echo "the guard was not found in model/correlator.py"
    exit 1
fi

(cd "$work" && python3 check_recovery.py --steps slip_late,slip_early,mute --jobs "${JOBS:-4}") > "$log" 2>&1
status=$?
cat "$log"
if [ $status -eq 1 ] && grep -q "^FAIL slip_late.*polarity flip" "$log" && grep -q "^FAIL mute.*seeds on the zero input" "$log"; then
    echo "check_recovery rejected the model without the guard as expected"
    exit 0
fi
echo "check_recovery did not reject the model without the guard (status $status)"
exit 1
