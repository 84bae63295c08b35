#!/usr/bin/env bash
# Scan shift simulation of one level's stitched netlist
set -euo pipefail

if [ $# -lt 4 ]; then
  echo "usage: $0 LEVEL CHAIN_FILE WORK_DIR NETLIST..." >&2
  exit 1
fi
level=$1
chain_file=$2
mkdir -p "$3"
work_dir=$(realpath "$3")
shift 3
netlists=()
for netlist in "$@"; do
  netlists+=("$(realpath "$netlist")")
done
repository=$(cd "$(dirname "$0")/.." && pwd)
cells=${PLATFORM_DIR}/verilog/stdcell

# cell models
# SIM and PLATFORM_DIR come from make. The kit ships regular-Vt models only, so
# each Vt in the netlists gets a copy under its own suffix. Every kit file
# repeats the same UDPs, which are kept once.
awk '/^primitive/ {keep = !seen[$2]++} keep {print} /^endprimitive/ {keep = 0}' \
  "$cells"/asap7sc7p5t_*_RVT_TT_*.v > "$work_dir/primitives.v"
models=("$work_dir/primitives.v")
for vt in $(grep -ohE '_ASAP7_75t_[A-Z]+ ' "${netlists[@]}" | sort -u | sed -E 's/_ASAP7_75t_([A-Z]+) /\1/'); do
  for file in "$cells"/asap7sc7p5t_*_RVT_TT_*.v "$cells"/empty.v; do
    copy=$work_dir/$(basename "$file" .v)_$vt.v
    sed -e '/^primitive/,/^endprimitive/d' \
        -e "s/^\(module [A-Za-z0-9]*\)_ASAP7_75t_R\b/\1_ASAP7_75t_$vt/" "$file" > "$copy"
    models+=("$copy")
  done
done

# memory models, without the clock gate that the kit models already
memories=$(ls "$repository"/rtl/models/fake*.sv)

# chain lengths and the level's ports
lengths=$(awk '$1 == "chain" {print $6}' "$chain_file" | paste -sd, -)
chains=$(awk '$1 == "chain"' "$chain_file" | wc -l)
if [ "$chains" -eq 0 ]; then
  echo "scan shift check: no chains in $chain_file"
  exit 1
fi
clocks=".clk(clock)"
if grep -qE '^ *input apb_pclk;' "${netlists[0]}"; then
  clocks="$clocks, .apb_pclk(clock)"
fi
longest=$(awk '$1 == "chain" && $6 > longest {longest = $6} END {print longest}' "$chain_file")
cat > "$work_dir/scan_setup.svh" <<SETUP
localparam int CHAINS = $chains;
localparam int LENGTHS [CHAINS] = '{$lengths};
localparam int LONGEST = $longest;
\`define SCAN_DUT $level dut ($clocks, .scan_en(1'b1), .scan_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out))
SETUP

printf '%s\n' "${models[@]}" $memories "${netlists[@]}" "$repository/scripts/scan_shift_check.sv" > "$work_dir/files.f"
# A run that ends without the testbench's verdict fails too.
cd "$work_dir"
$SIM files.f scan_shift_check simulation.log
grep -q '^scan shift passed' simulation.log
