#!/usr/bin/env bash
# TopMetal2 space beside a wide line (the kit's recommended rule TM2.bR) on a GDS
#
# The sign-off command's DRC does not run the kit's recommended rules. The kit's own deck (run_drc.py, table
# topmetal2, recommended rules on) and the flow platform's maximal deck do run TM2.bR, but give no marker on two
# 10 um lines 2.0 um apart over 100 um (case wide_pair_2um): a pair of wide lines passes them, and only a narrow line
# beside a wide one is flagged. This check runs the project's deck scripts/gci_tm2_wide_space.drc, which checks wide
# lines against each other too, and fails on any marker.
#
#   gci_tm2_wide_space.sh [--top CELL] [--out DIR] GDS     check a GDS
#   gci_tm2_wide_space.sh --cases DIR                      run the deck on the cases of gci_tm2_wide_space_cases.py and
#                                                          fail unless each gives the verdict that cases.txt names

set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
deck=$here/gci_tm2_wide_space.drc
top=gci_chip
out=
cases=
timeout_seconds=3600

fail() {
  echo "tm2-wide-space: FAIL: $*" >&2
  exit 1
}

usage() {
  echo "usage: $0 [--top CELL] [--out DIR] GDS | --cases DIR" >&2
  exit 2
}

while [ $# -gt 0 ]; do
  case "$1" in
    --top) top=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --cases) cases=$2; shift 2 ;;
    -h|--help) usage ;;
    -*) usage ;;
    *) break ;;
  esac
done

python=${PYTHON_EXE:-python3}
command -v klayout > /dev/null || fail "klayout not found"
[ -r "$deck" ] || fail "no deck at $deck"

# Run the deck on one GDS and judge its report; prints the verdict line and returns 0 on PASS, 1 on FAIL
check() {
  local gds=$1 cell=$2 dir=$3
  [ -r "$gds" ] || fail "cannot read $gds"
  gds=$(realpath "$gds")
  rm -rf "$dir"
  mkdir -p "$dir"
  dir=$(realpath "$dir")
  local report=$dir/tm2_wide_space.lyrdb log=$dir/tm2_wide_space.log status=0 start
  echo "tm2-wide-space: running $deck on $gds (top $cell), log $log"
  start=$(date +%s)
  timeout "$timeout_seconds" klayout -b -r "$deck" -rd input="$gds" -rd topcell="$cell" -rd report="$report" \
    > "$log" 2>&1 || status=$?
  echo "tm2-wide-space: deck finished in $(( $(date +%s) - start )) s with status $status"
  if [ "$status" -ne 0 ]; then
    tail -5 "$log" >&2
    [ "$status" -eq 124 ] && fail "deck timed out after $timeout_seconds s"
    fail "deck stopped with status $status"
  fi
  grep -q "TM2.bR done" "$log" || fail "deck log ends before the rule's end"
  [ -s "$report" ] || fail "no report at $report"
  "$python" - "$report" "$cell" << 'EOF'
import re
import sys
import xml.etree.ElementTree as ElementTree

report_path, top = sys.argv[1], sys.argv[2]


def fail(message):
    print(f"tm2-wide-space: FAIL: {message}", file=sys.stderr)
    sys.exit(2)


try:
    root = ElementTree.parse(report_path).getroot()
except (ElementTree.ParseError, OSError) as error:
    fail(f"cannot parse {report_path}: {error}")
if root.tag != "report-database":
    fail(f"{report_path} is no report database")
if root.findtext("top-cell") != top:
    fail(f"report is for top cell {root.findtext('top-cell')!r}, not {top}")
rules = [category.findtext("name") for category in root.iter("category")]
if "TM2.bR" not in rules:
    fail("report has no TM2.bR category")
items = root.find("items")
if items is None:
    fail("report has no item list")

markers = []
for item in items.iter("item"):
    rule = (item.findtext("category") or "").strip("'")
    if rule != "TM2.bR":
        fail(f"marker of unknown rule {rule!r}")
    shape = None
    for value in item.iter("value"):
        text = (value.text or "").strip()
        if re.match(r"(polygon|box|edge-pair|edge|path): ", text):
            shape = text
            break
    if shape is None:
        fail("marker without a shape")
    points = [tuple(map(float, pair.split(","))) for pair in re.findall(r"[-\d.e]+,[-\d.e]+", shape)]
    if not points:
        fail(f"marker with an unread shape: {shape}")
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    markers.append((sum(xs) / len(xs), sum(ys) / len(ys), max(xs) - min(xs), max(ys) - min(ys)))

for x, y, width, height in sorted(markers):
    print(f"  TM2.bR at ({x:.2f}, {y:.2f}), gap {min(width, height):.2f} um over {max(width, height):.2f} um")
print(f"tm2-wide-space: {len(markers)} TM2.bR markers in {report_path}")
if markers:
    print("tm2-wide-space: FAIL")
    sys.exit(1)
print("tm2-wide-space: PASS")
EOF
}

if [ -n "$cases" ]; then
  [ $# -eq 0 ] || usage
  [ -r "$cases/cases.txt" ] || fail "no cases.txt in $cases"
  wrong=0
  count=0
  while read -r name expected; do
    [ -n "$name" ] || continue
    count=$((count + 1))
    status=0
    check "$cases/$name.gds" gci_tm2_case "$cases/$name" || status=$?
    [ "$status" -le 1 ] || fail "case $name: the check could not judge it"
    got=pass
    [ "$status" -eq 0 ] || got=fail
    if [ "$got" = "$expected" ]; then
      echo "tm2-wide-space: case $name gave $got, as expected"
    else
      echo "tm2-wide-space: case $name gave $got, expected $expected"
      wrong=$((wrong + 1))
    fi
  done < "$cases/cases.txt"
  [ "$count" -gt 0 ] || fail "cases.txt lists no case"
  [ "$wrong" -eq 0 ] || fail "$wrong of $count cases gave the wrong verdict"
  echo "tm2-wide-space: all $count cases gave the expected verdict"
  exit 0
fi

[ $# -eq 1 ] || usage
gds=$1
out=${out:-$(dirname "$gds")/tm2_wide_space}
check "$gds" "$top" "$out"
