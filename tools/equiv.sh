#!/bin/bash
# Proves a layout netlist equal to the RTL with eqcheck
# tools/equiv.sh NETLIST FOLDER HINTS TOP THREADS WALL_S "LIBERTY..." RTL...
set -euo pipefail

netlist=$1 folder=$2 hints=$3 top=$4 threads=$5 wall=$6 libs=$7
shift 7

rm -rf "$folder"
mkdir -p "$folder/in"
cp "$netlist" "$folder/in/netlist.v"

gatesyn ref --top "$top" $(printf -- '--lib %s ' $libs) --remove-port scan_out \
  --ignore-assertions --threads "$threads" -o "$folder/in/reference.v" "$@"

{
  echo "input_paths:"
  echo "  - ['in/reference.v', 'in/reference.v.boxes']"
  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: [$(printf "'%s', " $libs | sed 's/, $//')]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: ['core_clk', 'fabric_clk']"
  echo "control_rule: off"
  echo "constants: {scan_en: 0}"
  echo "hints: ['$hints']"
  echo "threads: $threads"
  echo "budget_wall_s: $wall"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > "$folder/job.yaml"

cd "$folder"
eqcheck --config job.yaml
