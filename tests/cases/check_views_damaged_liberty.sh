#!/bin/sh
# ============================================================================
# check_views_damaged_liberty.sh     Read-back check on a damaged Liberty
# ============================================================================

# Copies the hand-off views, turns eq_corr_valid[0] into an output and sets
# the rising setup figure of sample_data[0] to 1.5 ns in the slow model, and
# expects make check-views to reject both at the slow corner.
set -u
views=${HANDOFF:-build/handoff}
case_dir=${HANDOFF_WORK:-build/handoff-work}/cases/damaged_liberty
rm -rf "$case_dir"
mkdir -p "$case_dir/views"

for file in "$views"/*; do
    ln -s "$(cd "$(dirname "$file")" && pwd)/$(basename "$file")" "$case_dir/views/"
done
rm "$case_dir/views/hssync_slow.lib"

sed -e '/pin("eq_corr_valid\[0\]")/,/direction/ s/direction : input;/direction : output;/' \
    -e '/pin("sample_data\[0\]")/,/setup_rising/ {/setup_rising/ {n; n; s/values("[-0-9.]*")/values("1.50000")/}}' \
    "$views/hssync_slow.lib" > "$case_dir/views/hssync_slow.lib"
if cmp -s "$views/hssync_slow.lib" "$case_dir/views/hssync_slow.lib"; then
    echo "the damage did not change hssync_slow.lib"
    exit 2
fi
diff "$views/hssync_slow.lib" "$case_dir/views/hssync_slow.lib"

make --no-print-directory check-views CHECK_VIEWS="$case_dir/views" CHECK_OUT="$case_dir/check" \
    CHECK_CORNERS=slow > "$case_dir/check_views.log" 2>&1
status=$?
grep -E "^(PASS|FAIL)" "$case_dir/check_views.log"
if [ $status -ne 0 ] && grep -q "^FAIL  liberty_ports" "$case_dir/check_views.log" \
    && grep -q "^FAIL  liberty_slow " "$case_dir/check_views.log"; then
    echo "check-views rejected the damaged Liberty as expected"
    exit 0
fi
echo "check-views did not reject the damaged Liberty (status $status)"
exit 1
