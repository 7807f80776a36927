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

for tool in yosys yosys-abc patch timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "mutant_proof: $tool not found"
    exit 2
  fi
done
if [ ! -d "$cases" ] || [ ! -d "$root/rtl" ]; then
  echo "mutant_proof: run from the repository root"
  exit 2
fi

# ----------------------------------------------------------------------------
# Copies of the RTL, released and mutated
# ----------------------------------------------------------------------------

prepare() {
  local folder=$1 patch=$2
  rm -rf "$folder" &&
  mkdir -p "$folder/release" "$folder/mutant" "$folder/cases" &&
  cp -r "$root/rtl" "$folder/release/" &&
  cp -r "$root/rtl" "$folder/mutant/" &&
  cp "$cases"/*.sv "$cases"/*.ys "$folder/cases/" &&
  patch -s -p1 -d "$folder/mutant" < "$patch"
}

# ----------------------------------------------------------------------------
# Sequencer proof
# ----------------------------------------------------------------------------

# The miter's cmp_ outputs are 1 while both copies agree, so the check
# inverts them, and the first cycle is forced into reset.
write_sequencer_check() {
  local ports inputs
  ports=$(sed -n 's/^ *wire .*output [0-9]* \\cmp_\([A-Za-z0-9_]*\)$/\1/p' miter.il)
  inputs=$(sed -n 's/^ *wire \(width \([0-9]*\) \)\{0,1\}input [0-9]* \\in_\([A-Za-z0-9_]*\)$/\3:\2/p' miter.il)
  {
    echo "module sequencer_check ("
    for input in $inputs; do
      width=${input#*:}
      echo "  input [$(( ${width:-1} - 1 )):0] ${input%%:*},"
    done
    for port in $ports; do
      echo "  output differs_$port,"
    done | sed '$ s/,$//'
    echo ");"
    echo "  reg first = 1'b1;"
    echo "  always @(posedge clk) first <= 1'b0;"
    for port in $ports; do
      echo "  wire same_$port;"
      echo "  assign differs_$port = ~same_$port;"
    done
    echo "  miter u_miter ("
    for input in $inputs; do
      name=${input%%:*}
      if [ "$name" = reset ]; then
        echo "    .in_reset(reset | first),"
      else
        echo "    .in_$name($name),"
      fi
    done
    for port in $ports; do
      echo "    .cmp_$port(same_$port),"
    done | sed '$ s/,$//'
    echo "  );"
    echo "endmodule"
  } > sequencer_check.v
}

prove_sequencer() {
  local name=$1 folder=$2 start output frame port steps
  start=$(date +%s)
  (
    cd "$folder" || exit 1
    yosys -q -l miter.log cases/sequencer_miter.ys > /dev/null 2>&1 || exit 1
    write_sequencer_check
    yosys -q -l aiger.log cases/sequencer_aiger.ys > /dev/null 2>&1 || exit 1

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
    echo "$name: differs (trace of $((frame + 1)) cycles at port ${port:-?} of march_sequencer, ${seconds} s)"
    return 1
  fi
  echo "$name: undecided (no proof, and no trace within 40 cycles, see $folder/proof.log)"
  return 2
}

# ----------------------------------------------------------------------------
# Block trace
# ----------------------------------------------------------------------------

trace_block() {
  local name=$1 folder=$2 start port step
  start=$(date +%s)
  (
    cd "$folder" &&
    timeout "$limit" yosys -q -l trace.log cases/block_trace.ys > /dev/null 2>&1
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

if [ "$mode" = "--self-test" ]; then
  prepare "$out/non_equivalent_8" "$cases/non_equivalent_8.patch" || exit 2
  prove_sequencer "mutant 8 (self-test, non_equivalent_8.patch)" "$out/non_equivalent_8"
  case $? in
    1) exit 1 ;;
    0) exit 0 ;;
    *) exit 2 ;;
  esac
fi

status=0

prepare "$out/mutant_8" "$cases/mutant_8.patch" || exit 2
prove_sequencer "mutant 8" "$out/mutant_8"
[ $? -le 1 ] || status=1

prepare "$out/mutant_30" "$cases/mutant_30.patch" || exit 2
trace_block "mutant 30" "$out/mutant_30"
[ $? -eq 0 ] || status=1

exit $status
