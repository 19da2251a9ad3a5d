#!/bin/bash
# Sequential views with the clock gates' held-enable condition taken off, as sign-off reads them
# Usage: seq_views.sh OUT_DIR
#
# A clock gate's falling CLK-to-GCLK arc holds when "(ENA) + (!ENA * SE)",
# and that condition disables its default arc, so a gate whose enable is held
# by case analysis passes no rising edge and its registers go untimed.
# Sign-off drops the condition from those arcs alone and keeps it on the
# pulse-width checks and power groups, and so do we.
set -euo pipefail

out=$1
mkdir -p "$out"
total=0
for view in "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_{RVT,LVT,SLVT}_{SS,TT,FF}_nldm_220123.lib; do
    copy="$out/$(basename "$view")"
    awk '
        /^ *timing \(\) \{/ { type = "" }
        /^ *timing_type : / { type = $3 }
        /^ *internal_power \(\) \{/ { type = "" }
        type == "combinational_fall;" && /^ *when : "\(ENA\) \+ \(!ENA \* SE\)";$/ { taken++; next }
        { print }
        END { print taken + 0 > "/dev/stderr" }
    ' "$view" > "$copy" 2> "$copy.count"
    count=$(cat "$copy.count")
    rm -f "$copy.count"
    if [ "$count" -eq 0 ]; then
        echo "seq_views: no clock-gate arc condition found in $(basename "$view")" >&2
        exit 1
    fi
    total=$((total + count))
done
echo "seq_views: $total arc conditions taken off in 9 views"
