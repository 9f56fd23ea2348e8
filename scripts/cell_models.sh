#!/bin/bash
# ASAP7 cell models for netlist simulation

set -euo pipefail

output=$1
models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
sources=("$models"/asap7sc7p5t_*_RVT_TT_*.v "$models"/empty.v)
if [ ! -f "$models/empty.v" ] || [ ${#sources[@]} -lt 6 ]; then
    echo "cell_models: FAIL, no ASAP7 models in $models" >&2
    exit 2
fi

# Rename the RVT models for each threshold flavour. The kit guards its UDPs
# with macros, so the copies share one definition of each.
# Delay every flop and latch output by 10 ps. Without it a flop whose clock
# comes through more buffers or a clock gate samples its neighbour's new value
# in the same time step.
mkdir -p "$(dirname "$output")"
for flavour in R L SL; do
    for source in "${sources[@]}"; do
        sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
            -e 's/^\(\s*\)buf (\(QN\?\), \(int_fwire_IQN\?\));/\1buf #0.01 (\2, \3);/' "$source"
    done
done > "$output"
echo "cell_models: $(grep -c '^module' "$output") cell models in $output"
