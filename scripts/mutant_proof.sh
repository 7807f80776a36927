#!/usr/bin/env bash
# ============================================================================
# mutant_proof.sh
# Formal verdicts for the surviving mutants
# ============================================================================

set -u

out=${1:-build/mutant_proof}
mode=${2:-}
root=$(pwd)
cases=$root/tests/cases/mutants
limit=1200

for tool in yosys yosys-abc patch timeout python3; do
  if ! command -v "$tool" > /dev/null; then
    echo "mutant_proof: $tool not found"
    exit 2
  fi
done
if [ ! -d "$cases" ] || [ ! -d "$root/rtl" ] || [ ! -f "$root/design.json" ]; then
  echo "mutant_proof: run from the repository root"
  exit 2
fi

# ----------------------------------------------------------------------------
# Copies of the RTL, released and mutated
# ----------------------------------------------------------------------------

# The optional second patch goes into both copies.
prepare() {
  local folder=$1 patch=$2 shared=${3:-} copy
  rm -rf "$folder" &&
  mkdir -p "$folder/cases" &&
  cp "$cases"/*.sv "$cases"/*.ys "$folder/cases/" || return 1
  for copy in release mutant; do
    mkdir -p "$folder/$copy" &&
    cp -r "$root/rtl" "$folder/$copy/" &&
    python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
      "$root/design.json" > "$folder/$copy/block.f" || return 1
    if [ -n "$shared" ]; then
      patch -s -p1 -d "$folder/$copy" < "$shared" || return 1
    fi
  done
  patch -s -p1 -d "$folder/mutant" < "$patch"
}

# ----------------------------------------------------------------------------
# Unit proof
# ----------------------------------------------------------------------------

# The miter's cmp_ outputs are 1 while both copies agree, so the check
# inverts them, and every input whose name ends in reset is forced high in
# the first cycle. Names are escaped, since a cut unit has ports such as
# u_regs.bus_rdata.
write_check() {
  local clock=$1 ports inputs input name width port
  ports=$(sed -n 's/^ *wire .*output [0-9]* \\cmp_\([^ ]*\)$/\1/p' miter.il)
  inputs=$(sed -n 's/^ *wire \(width \([0-9]*\) \)\{0,1\}input [0-9]* \\in_\([^ ]*\)$/\3:\2/p' miter.il)
  {
    echo "module miter_check ("
    for input in $inputs; do
      width=${input##*:}
      echo "  input [$(( ${width:-1} - 1 )):0] \\${input%:*} ,"
    done
    for port in $ports; do
      echo "  output \\differs_$port ,"
    done | sed '$ s/ ,$//'
    echo ");"
    echo "  reg first = 1'b1;"
    echo "  always @(posedge \\$clock ) first <= 1'b0;"
    for port in $ports; do
      echo "  wire \\same_$port ;"
      echo "  assign \\differs_$port = ~\\same_$port ;"
    done
    echo "  miter u_miter ("
    for input in $inputs; do
      name=${input%:*}
      case $name in
        *reset) echo "    .\\in_$name (\\$name | first)," ;;
        *)      echo "    .\\in_$name (\\$name )," ;;
      esac
    done
    for port in $ports; do
      echo "    .\\cmp_$port (\\same_$port ),"
    done | sed '$ s/,$//'
    echo "  );"
    echo "endmodule"
  } > miter_check.v
}

# Arguments: verdict name, folder, miter script, unit, clock
prove_unit() {
  local name=$1 folder=$2 script=$3 unit=$4 clock=$5 start output frame port steps
  start=$(date +%s)
  (
    cd "$folder" || exit 1
    yosys -q -l miter.log "cases/$script" > /dev/null 2>&1 || exit 1
    write_check "$clock"
    yosys -q -l aiger.log cases/miter_aiger.ys > /dev/null 2>&1 || exit 1

    # A short search for a trace first, then the proof
    timeout "$limit" yosys-abc -c "read_aiger miter.aig; print_stats; bmc3 -F 40 -T 60 -v; write_cex -n trace.cex" > proof.log 2>&1
    if ! grep -q "was asserted in frame" proof.log; then
      timeout "$limit" yosys-abc -c "read_aiger miter.aig; dprove -v; write_cex -n trace.cex" >> proof.log 2>&1
    fi
  )
  touch "$folder/proof.log"
  local seconds=$(( $(date +%s) - start ))
  if grep -q "Networks are equivalent" "$folder/proof.log"; then
    steps=$(sed -n 's/^K-step (K= *\([0-9]*\).*/\1/p' "$folder/proof.log" | tail -1)
    echo "$name: equivalent (proved by ABC dprove, latch correspondence and ${steps:-?}-step induction, ${seconds} s)"
    return 0
  fi
  output=$(sed -n 's/^Output \([0-9]*\) of miter .* was asserted in frame \([0-9]*\).*/\1/p' "$folder/proof.log" | head -1)
  frame=$(sed -n 's/^Output [0-9]* of miter .* was asserted in frame \([0-9]*\).*/\1/p' "$folder/proof.log" | head -1)
  if [ -n "$output" ] && [ -n "$frame" ]; then
    port=$(awk -v index_="$output" '$1 == "output" && $2 == index_ { sub(/^differs_/, "", $4); print $4 }' "$folder/miter.aim")
    echo "$name: differs (trace of $((frame + 1)) cycles at port ${port:-?} of $unit, ${seconds} s)"
    return 1
  fi
  echo "$name: undecided (no proof, and no trace within 40 cycles, see $folder/proof.log)"
  return 2
}

# ----------------------------------------------------------------------------
# Block trace
# ----------------------------------------------------------------------------

# Arguments: verdict name, folder, mutant number for the driver's steps
trace_block() {
  local name=$1 folder=$2 number=$3 start port step
  start=$(date +%s)
  (
    cd "$folder" &&
    timeout "$limit" yosys -q -l trace.log -p "script cases/block_pair.ys;
      read_slang -j 1 -G MUTANT=$number --top block_trace cases/block_trace.sv;
      script cases/block_trace.ys" > /dev/null 2>&1
  )
  local seconds=$(( $(date +%s) - start ))

  # Yosys counts half periods, and the driver's first cycle is a reset cycle
  port=$(sed -n 's/^Failed assertion \([A-Za-z0-9_]*\)_same at.*/\1/p' "$folder/trace.log" | head -1)
  step=$(awk '/^Simulating cycle/ { step = $3 + 0 } /^Failed assertion/ { print step; exit }' "$folder/trace.log")
  if [ -z "$port" ] || [ -z "$step" ]; then
    echo "$name: undecided (no output differed in the trace, see $folder/trace.log)"
    return 2
  fi
  echo "$name: differs (trace of $((step / 2 + 1)) cycles at port $port, ${seconds} s)"
  return 0
}

# ----------------------------------------------------------------------------
# Verdicts
# ----------------------------------------------------------------------------

mkdir -p "$out"

# The self-test proves two pairs that differ at an output, mutant 8 with its
# loaded count inverted and mutant 21 with the log reads of the self-test
# answered, and must see both differ.
if [ "$mode" = "--self-test" ]; then
  prepare "$out/non_equivalent_8" "$cases/non_equivalent_8.patch" || exit 2
  prove_unit "mutant 8 (self-test, non_equivalent_8.patch)" "$out/non_equivalent_8" \
    sequencer_miter.ys march_sequencer clk
  sequencer=$?
  prepare "$out/mutant_21_answered" "$cases/mutant_21.patch" || exit 2
  prove_unit "mutant 21 (self-test, log reads answered during the self-test)" "$out/mutant_21_answered" \
    log_region_miter.ys "the lane 0 log region" clk_core
  region=$?
  if [ $sequencer -eq 1 ] && [ $region -eq 1 ]; then
    exit 1
  elif [ $sequencer -eq 0 ] || [ $region -eq 0 ]; then
    exit 0
  fi
  exit 2
fi

status=0

prepare "$out/mutant_8" "$cases/mutant_8.patch" || exit 2
prove_unit "mutant 8" "$out/mutant_8" sequencer_miter.ys march_sequencer clk
[ $? -le 1 ] || status=1

prepare "$out/mutant_30" "$cases/mutant_30.patch" || exit 2
trace_block "mutant 30" "$out/mutant_30" 30
[ $? -eq 0 ] || status=1

# Mutant 21 shows only in the undefined data of a log read answered during
# the self-test. The trace finds that read, and the proof holds such reads
# until the march ends in both copies, and then must find no difference.
prepare "$out/mutant_21" "$cases/mutant_21.patch" || exit 2
trace_block "mutant 21" "$out/mutant_21" 21
[ $? -eq 0 ] || status=1

prepare "$out/mutant_21_held" "$cases/mutant_21.patch" "$cases/selftest_log_reads_held.patch" || exit 2
prove_unit "mutant 21 with log reads held through the self-test" "$out/mutant_21_held" \
  log_region_miter.ys "the lane 0 log region" clk_core
[ $? -le 1 ] || status=1

exit $status
