#!/bin/bash
# ----------------------------------------------------------------------
# cell_models.sh    Kit cell models for netlist simulation in poppy
# ----------------------------------------------------------------------

# The kit models RVT cells only. The LVT and SLVT cells share their
# function, so renamed copies serve, without the shared UDP tables. A
# netlist written from the database also holds fill and tap cells. Runs
# may start together, so the copies are built aside and moved into place.
set -u
cd "$(dirname "$0")/.."

models=${1:?usage: tools/cell_models.sh FOLDER}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

if [ -s "$models/cells_SL.v" ] && [ ! "$0" -nt "$models/cells_SL.v" ]; then
  exit 0
fi
mkdir -p "$(dirname "$models")"
staging=$(mktemp -d "$models.XXXXXX") || { echo "cell-models: no folder beside $models" >&2; exit 1; }
rvt=$(ls "$cells"/asap7sc7p5t_*_RVT_TT_*.v "$cells/empty.v") || { echo "cell-models: no cell models in $cells" >&2; exit 1; }
cat $rvt > "$staging/cells_R.v"
for vt in L SL; do
  awk '/^primitive/ {skip = 1} !skip {print} /^endprimitive/ {skip = 0}' "$staging/cells_R.v" \
    | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" > "$staging/cells_$vt.v"
done
mkdir -p "$models"
mv -f "$staging"/cells_*.v "$models"/
rmdir "$staging"
