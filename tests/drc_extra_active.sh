#!/usr/bin/env bash
# Usage: tests/drc_extra_active.sh [GDS] [WORK_DIR]
set -u

cd "$(dirname "$0")/.."
gds=${1:-build/flow/results/ihp-sg13g2/beluga_cfr/base/6_final.gds}
work_dir=${2:-build/drc_extra_active}
top=beluga_cfr
threads=${NUM_CORES:-4}
mode=${DRC_MODE:-deep}
tile=${DRC_TILE:-200}
border=${DRC_BORDER:-10}
time_limit=${DRC_TIME_LIMIT:-3000}

fail() {
  echo "DRC-EXTRA FAIL $*"
  exit 1
}

# TOOLS AND INPUTS
for tool in klayout python3 awk timeout; do
  command -v "$tool" > /dev/null || fail "missing tool $tool"
done
[ -f "$gds" ] || fail "missing GDS $gds"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
kit_deck=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_maximal.drc
[ -f "$kit_deck" ] || fail "missing kit deck $kit_deck"
mkdir -p "$work_dir"
report=$work_dir/extra_active.lyrdb
log=$work_dir/klayout.log
rm -f "$report" "$log"

# RUN-TIME DECK
# The kit's maximal deck, cut to the rules of the sign-off's first extra part (NW, active, poly,
# implants, contacts, devices, pads, seal ring, MIM and LBE) in the kit's order. It runs in the
# kit's default deep mode, and each rule that checks its layers directly runs flat in tiles, so that
# Activ never merges with the row tie rails into die-long polygons (flat in one piece, Act.c does
# not finish). Rules with the kit's own corner and edge handling stay deep, because that code takes
# the cut edges of a tile for real edges and reports false markers on the tile lines.
deck_dir=$(mktemp -d "${TMPDIR:-/tmp}/drc_extra_active.XXXXXX") || fail "cannot make a temporary folder"
trap 'rm -rf "$deck_dir"' EXIT
deck=$deck_dir/extra_active.drc
awk -v ranges="NW.a:CntB.j npnG2.b:MIM.h NW.c1.dig:LBE.f" '
  BEGIN {
    count = split(ranges, list, " ")
    for (i = 1; i <= count; i++) {
      split(list[i], bound, ":")
      first[bound[1]] = 1
      last[bound[2]] = 1
    }
  }
  /^[ \t]*-> / {
    block = $0
    inside = 1
    next
  }
  inside {
    block = block "\n" $0
    if (match($0, /output\("[^"]+"/)) name = substr($0, RSTART + 8, RLENGTH - 9)
    if ($0 ~ /^[ \t]*end\.\(\)/) {
      if (name in first) { keep = 1; bounds++ }
      if (keep && block !~ /(consider_intersecting_edges|consider_touch_points|_angle): /) {
        print "if $tile_size.to_f > 0"
        print "  tiles($tile_size.to_f.um)"
        print "  tile_borders($tile_border.to_f.um)"
        print "end"
        print block
        print "setup_run_mode($run_mode)"
      } else if (keep) {
        print block
      }
      if (name in last) { keep = 0; bounds++ }
      inside = 0
    }
    next
  }
  { print }
  END { exit (bounds == 6 && !inside) ? 0 : 1 }
' "$kit_deck" > "$deck_dir/rules.drc" || fail "the kit deck $kit_deck no longer has the expected rule ranges"

# Derived layers that none of these rules reads are dropped, to save time and memory.
awk '
  { line[NR] = $0 }
  /^\$start_time = Time\.now/ && !first { first = NR + 1 }
  first && !last && /^[ \t]*-> / { last = NR - 1 }
  END {
    for (i = NR; i >= 1; i--) {
      if (i >= first && i <= last && match(line[i], /^[A-Za-z_][A-Za-z0-9_]* = /)) {
        name = substr(line[i], 1, RLENGTH - 3)
        if (!(name in needed)) { drop[i] = 1; continue }
        text = substr(line[i], RLENGTH + 1)
      } else {
        text = line[i]
      }
      gsub(/[^A-Za-z0-9_]+/, " ", text)
      count = split(text, word, " ")
      for (j = 1; j <= count; j++) needed[word[j]] = 1
    }
    for (i = 1; i <= NR; i++) if (!(i in drop)) print line[i]
  }
' "$deck_dir/rules.drc" > "$deck"
rules=$(grep -c 'output("' "$deck")

# DRC
start=$(date +%s)
timeout -k 30 "$time_limit" klayout -b -r "$deck" \
  -rd input="$(realpath "$gds")" -rd report="$(realpath "$work_dir")/extra_active.lyrdb" \
  -rd topcell="$top" -rd top_cell="$top" -rd thr="$threads" -rd threads="$threads" -rd run_mode="$mode" \
  -rd tile_size="$tile" -rd tile_border="$border" -rd log=/dev/null -rd no_recommended=false \
  > "$log" 2>&1
status=$?
seconds=$(($(date +%s) - start))
[ $status -ne 124 ] && [ $status -ne 137 ] || fail "time-out after $seconds s, see $log"
[ $status -eq 0 ] || fail "klayout exit status $status after $seconds s, see $log"
[ -s "$report" ] || fail "no report written, see $log"

# MARKERS
summary=$(python3 - "$report" "$deck" "$log" << 'EOF'
import re
import sys
import xml.etree.ElementTree as tree

report, deck, log = sys.argv[1:]
root = tree.parse(report).getroot()
expected = re.findall(r'output\("([^"]+)"', open(deck).read())
counts = {category.findtext("name"): 0 for category in root.find("categories")}
if sorted(counts) != sorted(expected):
    sys.exit("report categories differ from the deck's rules")
for item in root.find("items"):
    counts[item.findtext("category").strip("'")] += 1

printed = re.findall(r"^Number of DRC errors for maximum rule set: (\d+)$", open(log).read(), re.M)
if len(printed) != 1 or int(printed[0]) != sum(counts.values()):
    sys.exit("the marker count in the report differs from the deck's own total")
broken = " ".join(f"{rule}={count}" for rule, count in counts.items() if count)
print(sum(counts.values()), broken)
EOF
) || fail "unparsed report $report"
read -r markers broken <<< "$summary"

[ "$markers" -eq 0 ] || fail "$rules rules, $markers markers ($broken) in $seconds s, see $report"
echo "DRC-EXTRA PASS $rules $markers $seconds"
