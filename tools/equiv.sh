#!/bin/bash
# Proves a layout netlist equal to the word-level reference of synthesis with eqcheck
# tools/equiv.sh NETLIST REFERENCE FOLDER HINTS TOP THREADS WALL_S "LIBERTY..."
set -euo pipefail

netlist=$1 reference=$2 folder=$3 hints=$4 top=$5 threads=$6 wall=$7 libs=$8

rm -rf "$folder"
mkdir -p "$folder/in"
cp "$netlist" "$folder/in/netlist.v"

# The reference keeps the RTL's scan outputs, which the netlist has lost
sed -e "/^module $top(/s/, scan_out);/);/" -e '/^ *output .*scan_out;$/d' "$reference" \
  > "$folder/in/reference.v"

{
  echo "input_paths:"
  echo "  - ['in/reference.v']"
  echo "  - ['in/netlist.v']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: [$(printf "'%s', " $libs | sed 's/, $//')]"
  echo "registers: paired"
  echo "coarse_cells: words"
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
