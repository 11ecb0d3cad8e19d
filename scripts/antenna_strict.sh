#!/bin/bash
# Antenna ratios of the finished GDS with protection diodes left out of the credit
#
# The kit's antenna deck credits a net with a diode when any diode joins it, even one that
# only a higher metal reaches, and the sign-off command's antenna check reads the
# database, where the SRAM macros' pins carry no antenna values. This check runs a copy of
# the kit's deck, made here at run time, in which a net with a diode of more than
# 0.16 um2 has no ratio at all and every other net is held to the limits without a diode
# (200 on the metals, 20 on the vias). It passes only when the deck ran to its last rule
# and its report has no marker.
#
# Usage: scripts/antenna_strict.sh GDS TOPCELL OUT THREADS

set -u
if [ $# -ne 4 ]; then
  echo "antenna_strict: usage: $0 GDS TOPCELL OUT THREADS"
  echo "ANTENNA_STRICT FAIL"
  exit 2
fi
gds=$(realpath -m "$1")
topcell=$2
out=$(realpath -m "$3")
threads=$4
fail() {
  echo "antenna_strict: $1"
  echo "ANTENNA_STRICT FAIL"
  exit 1
}

decks=${PDK_ROOT:-}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[ -f "$decks/antenna.drc" ] || fail "no antenna deck at $decks/antenna.drc"
[ -f "$gds" ] || fail "no GDS at $gds"
command -v klayout > /dev/null || fail "klayout is not on the PATH"
rm -rf "$out"
mkdir -p "$out"

# The deck with the diode credit taken off and the rule files found in the kit
# Each of the three edits must change exactly one line, or the kit's deck is not the one
# that this check was written for.
deck=$out/antenna_strict.drc
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" > "$deck"
changed=$(diff "$decks/antenna.drc" "$deck" | grep -c '^>')
[ "$changed" -eq 4 ] || fail "the deck edits changed $changed lines, expected 4 (diode flag, two ratio lines, script folder)"
grep -q "put('has_diode', 0)" "$deck" || fail "the diode flag was not cleared in the deck"
grep -q "area(d) > 0.16 ? 0 : area(#{var}) / area" "$deck" || fail "the ratios were not made diode-free in the deck"

# Run the deck from the output folder, so that its report lands there
report=$out/antenna.lyrdb
(cd "$out" && klayout -b -r "$deck" -rd input="$gds" -rd topcell="$topcell" \
  -rd report="$report" -rd threads="$threads" > "$out/klayout.log" 2>&1)
status=$?
[ $status -eq 0 ] || fail "klayout ended with status $status (see $out/klayout.log)"
grep -q "Executing rule Ant.i" "$out/klayout.log" || fail "the deck did not reach its last rule, Ant.i"
[ -f "$report" ] || fail "no report at $report"

# Count the markers by rule
python3 - "$report" <<'PYTHON'
import collections
import sys
import xml.etree.ElementTree as ElementTree

try:
    root = ElementTree.parse(sys.argv[1]).getroot()
except ElementTree.ParseError as error:
    print(f"antenna_strict: the report cannot be read: {error}")
    print("ANTENNA_STRICT FAIL")
    sys.exit(1)
categories = root.find("categories")
rules = [] if categories is None else [category.findtext("name") for category in categories.iter("category")]
items = root.find("items")
if not rules or items is None:
    print("antenna_strict: the report has no rules or no item list")
    print("ANTENNA_STRICT FAIL")
    sys.exit(1)
markers = collections.Counter(item.findtext("category").strip("'") for item in items)
print(f"antenna_strict: {len(rules)} rules read")
for rule in sorted(markers):
    print(f"antenna_strict: {rule}: {markers[rule]} markers")
total = sum(markers.values())
if total:
    print(f"ANTENNA_STRICT FAIL: {total} markers")
    sys.exit(1)
print(f"ANTENNA_STRICT PASS: 0 markers in {len(rules)} rules")
PYTHON
