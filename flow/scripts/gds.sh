#!/usr/bin/env bash
# Streams a finished level to GDS: the routed DEF merged with the standard
# cells' layouts and those of hardened blocks. Macros without a layout (the
# SRAM models) stay empty cells, as GDS_ALLOW_EMPTY names.
# Usage: gds.sh DESIGN DEF OUT "EXTRA_LEFS" "EXTRA_GDS" "VT"
set -euo pipefail
design=$1 def=$2 out=$3 extra_lefs=$4 extra_gds=$5 vt=$6
platform=$FLOW_HOME/platforms/asap7
python=${PYTHON_EXE:-python3}
lefs=($platform/lef/asap7_tech_1x_201209.lef)
gds=()
for flavour in $vt; do
  case $flavour in SLVT) tag=SL ;; LVT) tag=L ;; RVT) tag=R ;; esac
  lefs+=($platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef)
  gds+=($platform/gds/asap7sc7p5t_28_${tag}_220121a.gds)
done
lefs+=($platform/lef/fakeram_256x128.lef $extra_lefs)
gds+=($extra_gds)
dir=$(dirname "$def")
"$python" "$FLOW_HOME/util/generate_klayout_tech.py" --template "$platform/KLayout/asap7.lyt" \
  --output "$dir/klayout.lyt" --lef-files "${lefs[@]}" --reference-dir "$dir"
GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name="$design" -rd in_def="$def" \
  -rd in_files="${gds[*]}" -rd seal_file="" -rd out_file="$out" \
  -rd tech_file="$dir/klayout.lyt" -rd layer_map="" -r "$FLOW_HOME/util/def2stream.py"
test -s "$out"
