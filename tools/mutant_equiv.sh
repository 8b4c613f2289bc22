#!/bin/bash
# Proves a mutated design equal to the original from a reset, registers free, with eqcheck
# tools/mutant_equiv.sh GOLDEN CANDIDATE TOP FOLDER CLOCKS RESETS HELD RESET_CYCLES THREADS WALL_S LIBERTY
# CLOCKS is a comma-separated list, RESETS and HELD are name=value lists, LIBERTY is space-separated.
set -euo pipefail

golden=$1 candidate=$2 top=$3 folder=$4 clocks=$5 resets=$6 held=$7 reset_cycles=$8 threads=$9 wall=${10} libs=${11}

# name=value,name=value as a YAML map
map() {
  local out="" pair
  IFS=',' read -ra pairs <<< "$1"
  for pair in "${pairs[@]}"; do
    [ -n "$pair" ] && out="$out${out:+, }${pair%%=*}: ${pair#*=}"
  done
  echo "{$out}"
}

rm -rf "$folder"
mkdir -p "$folder/in"
cp "$golden" "$folder/in/golden.v"
cp "$candidate" "$folder/in/candidate.v"

{
  echo "input_paths:"
  echo "  - ['in/golden.v']"
  echo "  - ['in/candidate.v']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: [$(printf "'%s', " $libs | sed 's/, $//')]"
  echo "fine_cells: both"
  echo "registers: free"
  echo "mode: reset"
  echo "reset: $(map "$resets")"
  echo "reset_cycles: $reset_cycles"
  echo "clock: [$(echo "$clocks" | sed "s/[^,]*/'&'/g; s/,/, /g")]"
  echo "control_rule: off"
  if [ -n "$held" ]; then
    echo "constants: $(map "$held")"
  fi
  echo "threads: $threads"
  echo "budget_wall_s: $wall"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
  echo "trace_vcd: difference.vcd"
} > "$folder/job.yaml"

cd "$folder"
eqcheck --config job.yaml
