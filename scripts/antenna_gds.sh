#!/usr/bin/env bash
# Antenna check of a whole GDS, with the metal and gates inside its partitions and SRAMs, on a stricter copy of
# the kit's antenna deck.
#
# check_antennas reads a macro only through its LEF, so a gate inside a partition or an SRAM is judged there
# without the top's wire that reaches it. The kit's deck reads the GDS but lets a diode or driver anywhere on the
# net protect a gate, though one that only a higher metal joins does not protect it while the lower layers are
# etched. The copy made here counts, at each metal and via layer, the area of a net that no diode or driver joins
# through that layer or those below it, and judges the sum against the no-diode limit. The copy is written into
# the output folder at run time; nothing of the kit is kept in the repository.
#
# Usage: scripts/antenna_gds.sh GDS TOPCELL OUT_DIR
# Verdict: ANTENNA GDS PASS or ANTENNA GDS FAIL on the last line; exit 1 on a fail or when the check cannot run.
set -uo pipefail
gds=$1
topcell=$2
out=$(realpath -m "$3")
threads=${ANTENNA_THREADS:-4}
# A ratio above the no-diode limit of 200 and up to 220 may stand; each is listed with its figure.
stand=${ANTENNA_STAND_RATIO:-220}

fail() {
  echo "ANTENNA GDS FAIL: $*"
  exit 1
}

deck_dir=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[ -f "$deck_dir/antenna.drc" ] || fail "the kit's antenna deck $deck_dir/antenna.drc is missing"
[ -f "$gds" ] || fail "no GDS at $gds"
command -v klayout >/dev/null || fail "klayout is not on PATH"
rm -rf "$out"
mkdir -p "$out"

# The three edits: no net-wide diode flag; each layer's net carries the diffusion that it joins; a layer's area
# counts only where no diffusion over 0.16 um2 is joined by that layer or those below it.
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$deck_dir/antenna.drc" > "$out/strict.drc"
grep -q "put('has_diode', 0)" "$out/strict.drc" || fail "the diode flag edit did not apply to the kit's deck"
grep -q '{ "d" => diode, var =>' "$out/strict.drc" || fail "the per-layer diode edit did not apply to the kit's deck"
grep -q 'area(d) > 0.16 ? 0 : area(#{var})' "$out/strict.drc" || fail "the per-layer area edit did not apply to the kit's deck"
grep -q "^script_dir = '$deck_dir'" "$out/strict.drc" || fail "the deck's folder edit did not apply to the kit's deck"

start=$(date +%s)
if ! klayout -b -r "$out/strict.drc" -rd input="$(realpath "$gds")" -rd topcell="$topcell" \
    -rd report="$out/antenna.lyrdb" -rd threads="$threads" > "$out/klayout.log" 2>&1; then
  tail -20 "$out/klayout.log"
  fail "klayout stopped (log $out/klayout.log)"
fi
echo "klayout: $(( $(date +%s) - start )) s" > "$out/time.txt"
grep -qi "error" "$out/klayout.log" && { grep -i "error" "$out/klayout.log" | head -5; fail "klayout logged an error"; }
[ -s "$out/antenna.lyrdb" ] || fail "klayout wrote no report"
python3 "$(dirname "$0")/antenna_gds_report.py" "$out/antenna.lyrdb" "$stand" | tee "$out/summary.txt"
