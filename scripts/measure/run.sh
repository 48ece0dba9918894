#!/bin/bash
# Measurements on the routed databases of release 1.1 and the release 1.2 top
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
# BUILD is a complete build of both levels with the release 1.2 ECO (build/eco)
# and the sign-off runs of all three configurations, such as run 41's.
build=${BUILD:?give BUILD, a build folder of release 1.2}
flow_root=${FLOW_ROOT:-$(cd "$here/../.." && pwd)}
work=${WORK:-$flow_root/build/measure}
lef_dir=$FLOW_HOME/platforms/asap7/lef
lefs=("$lef_dir"/asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef "$lef_dir"/fakeram_256x128.lef
      "$lef_dir"/fakeram7_64x256.lef "$build"/dir_bank/views/dir_bank.lef)

# Timer sessions, four at a time on one thread each
python3 "$here"/run_sessions.py --build "$build" --signoff "$build"/signoff --work "$work" \
    --flow-root "$flow_root" --sessions 4

# Tables
python3 "$here"/hold_tables.py --work "$work"/hold --bank-netlist "$build"/dir_bank/6_final.v \
    --top-netlist "$build"/dir_slice/6_final.v --eco-netlist "$build"/eco/6_final.v --lef "${lefs[@]}" \
    > "$work"/hold_tables.md
python3 "$here"/slew_tables.py --work "$work"/slew > "$work"/slew_tables.md
python3 "$here"/power_classes.py --netlist "$build"/dir_bank/6_final.v \
    --power "$build"/signoff/dir_bank/power/instances.tsv --def "$build"/dir_bank/6_final.def --lef "${lefs[@]}" \
    --clock-power "$work"/power/bank.tsv --instances "$work"/power/bank_classes.tsv > "$work"/power_bank.md
python3 "$here"/power_classes.py --netlist "$build"/dir_slice/6_final.v \
    --power "$build"/signoff/dir_slice/power/instances.tsv --def "$build"/dir_slice/6_final.def --lef "${lefs[@]}" \
    --clock-power "$work"/power/top.tsv --instances "$work"/power/top_classes.tsv > "$work"/power_top.md
python3 "$here"/power_classes.py --netlist "$build"/eco/6_final.v \
    --power "$build"/signoff/dir_slice-eco/power/instances.tsv --def "$build"/eco/6_final.def --lef "${lefs[@]}" \
    --instances "$work"/power/eco_classes.tsv > "$work"/power_eco.md
echo "measurements: tables in $work"
