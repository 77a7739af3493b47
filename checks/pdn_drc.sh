#!/bin/bash
# The kit's DRC deck on clips around the supply rail repair's joins and stitches, before and after the repair
# (flow/pdn_drc.py). The layout before the repair is streamed here from the database that the repair read.
set -u
out=$CHECKS_OUT/pdn_drc.txt
work=$CHECKS_OUT/pdn_drc
mkdir -p "$work"
before_odb=$CHECKS_RESULTS/5_5_pdn_before.odb
after_gds=$CHECKS_RESULTS/6_final.gds
repair=$CHECKS_REPORTS/5_5_pdn_repair.txt
lyt=${CHECKS_RESULTS/\/results\///objects/}/klayout.lyt
for file in "$before_odb" "$after_gds" "$repair" "$lyt"; do
  if [ ! -f "$file" ]; then echo "CHECK pdn_drc FAIL $file is missing" > "$out"; exit 1; fi
done
if grep -q "0 strap joins and 0 stitches added\|^pdn repair: 0 rail stretches" "$repair" && ! grep -q "^joined\|^stitched" "$repair"; then
  echo "CHECK pdn_drc PASS the repair added no shape ($(tail -1 "$repair"))" > "$out"; exit 0
fi
# The stream reads the LEF files that the tech file names relative to the DEF's folder, so the DEF is written
# beside the final one.
def=$CHECKS_RESULTS/5_5_pdn_before.def
echo "read_db $before_odb; write_def $def" | openroad -exit -no_init -no_splash -threads 2 > "$work/write_def.log" 2>&1 \
  || { echo "CHECK pdn_drc FAIL write_def failed, see $work/write_def.log" > "$out"; exit 1; }
# The macros have no layout in the kit; the platform lets the stream leave them empty, as the flow's GDS step does.
GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=tsu -rd in_def="$def" \
  -rd in_files="$(ls "$FLOW_HOME"/platforms/asap7/gds/asap7sc7p5t_28_{L,R,SL}_220121a.gds | tr '\n' ' ')" \
  -rd seal_file="" -rd out_file="$work/before.gds" -rd tech_file="$lyt" -rd layer_map= \
  -r "$FLOW_HOME/util/def2stream.py" > "$work/stream.log" 2>&1 \
  || { echo "CHECK pdn_drc FAIL the stream of the layout before the repair failed, see $work/stream.log" > "$out"; exit 1; }
if grep -q "Invalid via name" "$work/stream.log"; then
  echo "CHECK pdn_drc FAIL the stream of the layout before the repair lost vias, see $work/stream.log" > "$out"; exit 1
fi
$PYTHON_EXE "$CHECKS_DIR/../flow/pdn_drc.py" --before "$work/before.gds" --after "$after_gds" --repair-report "$repair" \
  --deck "$FLOW_HOME/platforms/asap7/drc/asap7.lydrc" --work "$work" --out "$work/pdn_drc.txt"
status=$?
summary=$(head -1 "$work/pdn_drc.txt" 2>/dev/null)
if [ $status -eq 0 ] && [ -n "$summary" ]; then
  echo "CHECK pdn_drc PASS $summary" > "$out"
else
  echo "CHECK pdn_drc FAIL ${summary:-no report}; see $work/pdn_drc.txt" > "$out"
fi
cat "$work/pdn_drc.txt" 2>/dev/null
rm -f "$def"
exit $status
