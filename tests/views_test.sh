#!/bin/bash
# ============================================================================
# views_test.sh
# View checks against broken copies of the hand-off views
# ============================================================================

# Run by 'make views-check-test' once the views have passed their checks.
# Every case breaks one file and runs the check that must catch it.

set -u

mkdir -p "$TEST_DIR"
rm -f "$TEST_DIR"/*
source "$(dirname "$0")/expect_failure.sh"

# A name as a literal in a grep pattern
literal() {
  printf '%s' "$1" | sed 's/[][\\.*^$]/\\&/g'
}

# run_pins LEF LOG
run_pins() {
  TECH_LEF=$FLOW_TECH_LEF LEF=$1 NETLIST=$VIEWS_BLOCK.v PHYSICAL_NETLIST=${VIEWS_BLOCK}_physical.v \
    PIN_ORDER=flow/pin_order.csv PIN_LAYER=$PIN_LAYER KEEPOUT=$KEEPOUT \
    HANDOFF_PIN_ORDER=$TEST_DIR/pin_order.csv \
    openroad -no_init -no_splash -exit scripts/views_pins.tcl > "$2" 2>&1
}

# run_liberty MODEL PORT_TABLE LOG
run_liberty() {
  MODEL=$1 PORT_TABLE=$2 sta -no_init -no_splash -exit scripts/views_liberty.tcl > "$3" 2>&1
}

# Timing groups are read whole, with their nested tables. 'unclock' relates
# the first clocked arc to the pin VALUE, 'drop' leaves out every arc of it.
# liberty_edit MODEL OUT MODE VALUE
liberty_edit() {
  awk -v mode="$3" -v value="$4" '
    /^ *pin\("/ { pin = $0; sub(/^ *pin\("/, "", pin); sub(/"\).*/, "", pin) }
    !depth && /^ *timing\(\) *\{/ { depth = 1; group = $0 "\n"; next }
    depth {
      group = group $0 "\n"
      depth += gsub(/\{/, "{") - gsub(/\}/, "}")
      if (depth > 0) next
      if (mode == "unclock" && !done && group ~ /timing_type : (setup_rising|hold_rising|rising_edge);/) {
        sub(/related_pin : "[^"]*"/, "related_pin : \"" value "\"", group)
        done = 1
      }
      if (!(mode == "drop" && pin == value)) printf "%s", group
      next
    }
    { print }
  ' "$1" > "$2"
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# One signal pin taken out
lef=$TEST_DIR/pin_removed.lef
awk '!done && /^  PIN / && $2 != "VDD" && $2 != "VSS" { name = $2; skip = 1 }
     skip { if ($0 == "  END " name) { skip = 0; done = 1 } next }
     { print }' "$VIEWS_BLOCK.lef" > "$lef"
name=$(diff "$VIEWS_BLOCK.lef" "$lef" | sed -n 's/^< *PIN //p' | head -1)
run_pins "$lef" "$TEST_DIR/pin_removed.log"
expect_failure "LEF without pin $name" $? "$TEST_DIR/pin_removed.log" \
  "$(literal "$name") is missing from the abstract" "^Pins: FAIL"

# One signal pin on another layer
other=M5
[ "$PIN_LAYER" = M5 ] && other=M3
lef=$TEST_DIR/pin_layer.lef
awk -v layer="$PIN_LAYER" -v other="$other" '
  !done && /^  PIN / && $2 != "VDD" && $2 != "VSS" { inside = 1 }
  inside && $1 == "LAYER" && $2 == layer { sub(layer, other); inside = 0; done = 1 }
  { print }' "$VIEWS_BLOCK.lef" > "$lef"
run_pins "$lef" "$TEST_DIR/pin_layer.log"
expect_failure "LEF with a pin on $other" $? "$TEST_DIR/pin_layer.log" "is on $other, not on $PIN_LAYER" "^Pins: FAIL"

# The first two pins of the west edge swapped
first=$(awk -F, '$1 == "west" && $2 == 0 { print $3 }' flow/pin_order.csv)
second=$(awk -F, '$1 == "west" && $2 == 1 { print $3 }' flow/pin_order.csv)
lef=$TEST_DIR/pins_swapped.lef
awk -v first="$first" -v second="$second" '
  ($1 == "PIN" || $1 == "END") && $2 == first { sub(/[^ ]*$/, second); print; next }
  ($1 == "PIN" || $1 == "END") && $2 == second { sub(/[^ ]*$/, first); print; next }
  { print }' "$VIEWS_BLOCK.lef" > "$lef"
run_pins "$lef" "$TEST_DIR/pins_swapped.log"
expect_failure "LEF with $first and $second swapped" $? "$TEST_DIR/pins_swapped.log" \
  "$(literal "$second") (order 1) at .* does not follow"

# The abstract as the layout tool writes it, without the keep-out drawn
run_pins "$RAW_ABSTRACT" "$TEST_DIR/keepout.log"
expect_failure "LEF without the keep-out" $? "$TEST_DIR/keepout.log" "keep-out blockage on .* is no obstruction"

# No abstract at all
run_pins "$TEST_DIR/missing.lef" "$TEST_DIR/pin_missing.log"
expect_failure "missing LEF" $? "$TEST_DIR/pin_missing.log" "^Error: cannot read .*missing.lef"

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

table=$PORT_TABLE
model=${VIEWS_BLOCK}_SS_func.lib

# One pin renamed
bad=$TEST_DIR/pin_renamed.lib
sed '0,/^ *pin("\([^"]*\)")/s//    pin("\1_renamed")/' "$model" > "$bad"
name=$(sed -n 's/^ *pin("\([^"]*\)_renamed").*/\1/p' "$bad" | head -1)
run_liberty "$bad" "$table" "$TEST_DIR/pin_renamed.log"
expect_failure "Liberty with pin $name renamed" $? "$TEST_DIR/pin_renamed.log" \
  "port $(literal "$name") of the netlist has no pin in the model" \
  "pin $(literal "${name}_renamed") of the model is no port"

# One clocked arc related to a data input
input=$(awk -F, '$2 == "input" && $5 == 0 { print $1; exit }' "$table")
bad=$TEST_DIR/arc_unclocked.lib
liberty_edit "$model" "$bad" unclock "$input"
run_liberty "$bad" "$table" "$TEST_DIR/arc_unclocked.log"
expect_failure "Liberty with an arc related to $input" $? "$TEST_DIR/arc_unclocked.log" \
  "is related to $(literal "$input"), no clock port of the netlist"

# Every arc of one driven output taken out
output=$(awk -F, '$2 == "output" && $5 == 0 && $6 == 1 && $7 == 1 { print $1; exit }' "$table")
bad=$TEST_DIR/arcs_dropped.lib
liberty_edit "$model" "$bad" drop "$output"
run_liberty "$bad" "$table" "$TEST_DIR/arcs_dropped.log"
expect_failure "Liberty without the arcs of $output" $? "$TEST_DIR/arcs_dropped.log" \
  "constrained output $(literal "$output") has no arc"

# No port table
run_liberty "$model" "$TEST_DIR/missing.csv" "$TEST_DIR/liberty_missing.log"
expect_failure "missing port table" $? "$TEST_DIR/liberty_missing.log" "^Error: cannot read .*missing.csv"

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The first port given an input delay, misspelt
bad=$TEST_DIR/port_misspelt.sdc
sed '0,/^\(set_input_delay .*get_ports {\)\([^}]*\)}/s//\1\2_misspelt}/' "${VIEWS_BLOCK}_func.sdc" > "$bad"
name=$(grep -o "get_ports {[^}]*_misspelt}" "$bad" | head -1 | sed 's/get_ports {\(.*\)}/\1/')
SDC_FILE=$bad NETLIST=$VIEWS_BLOCK.v LIBERTY_FILES=$VIEWS_LIBS_SS PORT_TABLE=$TEST_DIR/ports.csv \
  sta -no_init -no_splash -exit -threads 4 scripts/views_sdc_read.tcl > "$TEST_DIR/port_misspelt.log" 2>&1
expect_failure "SDC with port ${name:-none} misspelt" $? "$TEST_DIR/port_misspelt.log" \
  "port '$(literal "${name:-none}")' not found" "^SDC read: FAIL"

# ----------------------------------------------------------------------------
# FF against SS
# ----------------------------------------------------------------------------

# The slow model given as the fast one
ARCS_CORNER=FF ARCS_LIB=$(realpath "${VIEWS_BLOCK}_SS_func.lib") \
  ARCS_OUT=$(realpath -m "$TEST_DIR/arcs_slow_as_fast.txt") ARCS_SLOW=$(realpath "$SLOW_ARCS") \
  sta -no_init -no_splash -exit -threads 4 flow/views_arcs.tcl > "$TEST_DIR/arcs_slow_as_fast.log" 2>&1
expect_failure "SS model as the FF one" $? "$TEST_DIR/arcs_slow_as_fast.log" "FF is not faster than SS"

echo "views check test: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
