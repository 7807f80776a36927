#!/bin/bash
# ============================================================================
# layout_scripts_test.sh
# Feed point and layout figure scripts on good and bad layouts
# ============================================================================

set -u
cd "$(dirname "$0")/.."

layout=tests/cases/layout/small.def
work=build/power/test
rm -rf "$work"
mkdir -p "$work"

passed=0
failed=0

# expect pass|fail NAME COMMAND...
expect() {
  local outcome=$1 name=$2
  shift 2
  if "$@" > "$work/$name.log" 2>&1; then
    result=pass
  else
    result=fail
  fi
  if [ "$result" = "$outcome" ]; then
    passed=$((passed + 1))
    echo "ok    $name ($result as expected)"
  else
    failed=$((failed + 1))
    echo "WRONG $name: expected $outcome, got $result"
    sed 's/^/      /' "$work/$name.log"
  fi
}

# ----------------------------------------------------------------------------
# Feed points
# ----------------------------------------------------------------------------

feed="$work/feed_points.toml"
expect pass feed_write   python3 scripts/feed_points.py --def "$layout" --out "$feed"
expect pass feed_check   python3 scripts/feed_points.py --def "$layout" --out "$feed" --check
expect pass feed_count   grep -q "^# VDD: 2 die straps x 2 M7 straps, 4 points" "$feed"

# A VDD strap moved on the layout leaves the file stale.
sed 's/( 19304 1071 ) ( 19304 38000 )/( 20304 1071 ) ( 20304 38000 )/' "$layout" > "$work/moved_strap.def"
expect fail feed_stale_def  python3 scripts/feed_points.py --def "$work/moved_strap.def" --out "$feed" --check

# A point edited by hand is a difference too.
sed 's/\["M7", 8.488, 25.000\]/["M7", 8.488, 26.000]/' "$feed" > "$work/edited.toml"
expect fail feed_edited_file  python3 scripts/feed_points.py --def "$layout" --out "$work/edited.toml" --check

# A pitch other than the one in the file
expect fail feed_other_pitch  python3 scripts/feed_points.py --def "$layout" --out "$feed" --check --pitch 10

# Nothing to read
expect fail feed_no_def   python3 scripts/feed_points.py --def "$work/missing.def" --out "$work/none.toml"
expect fail feed_no_file  python3 scripts/feed_points.py --def "$layout" --out "$work/missing.toml" --check
grep -v " M7 " "$layout" > "$work/no_straps.def"
expect fail feed_no_straps  python3 scripts/feed_points.py --def "$work/no_straps.def" --out "$work/none.toml"
head -n 20 "$layout" > "$work/truncated.def"
expect fail feed_truncated  python3 scripts/feed_points.py --def "$work/truncated.def" --out "$work/none.toml"

# ----------------------------------------------------------------------------
# Layout figures
# ----------------------------------------------------------------------------

# The small layout has 2 SLVT cells in 8 logic cells, a share of 25%.
expect pass figures_limit    python3 scripts/layout_figures.py small="$layout"
expect pass figures_share    grep -q "SLVT share  *25.0 %" "$work/figures_limit.log"
expect fail figures_over     python3 scripts/layout_figures.py --slvt-limit 20 small="$layout"
expect pass figures_on_limit python3 scripts/layout_figures.py --slvt-limit 25 small="$layout"

expect fail figures_no_def   python3 scripts/layout_figures.py small="$work/missing.def"
sed 's/INVx1_ASAP7_75t_SL/INVx1_ASAP7_75t_XX/' "$layout" > "$work/unknown_cell.def"
expect fail figures_unknown_cell  python3 scripts/layout_figures.py small="$work/unknown_cell.def"
grep -v "u_flop_0" "$layout" > "$work/short_components.def"
expect fail figures_short_components  python3 scripts/layout_figures.py small="$work/short_components.def"
expect fail figures_no_lef   python3 scripts/layout_figures.py --lef "$work/missing.lef" small="$layout"

echo
echo "layout scripts: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
