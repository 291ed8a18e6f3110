#!/usr/bin/env bash
# Hand-off views of donghae_seq and seq_site for the chip, from the final databases of both levels
set -u

for name in HANDOFF_DIR TOP_FINAL SITE_FINAL SITE_VIEWS SIGNOFF_DIR LOAD_VCD TOP_RUN TOP_COMMIT SITE_RUN SITE_COMMIT \
  THREADS REPORTS; do
  if [ -z "${!name:-}" ]; then
    echo "handoff: $name is not set" >&2
    exit 2
  fi
done
out=$HANDOFF_DIR
openroad="openroad -exit -no_init -threads $THREADS"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
corners="slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C"
# Damaged copies stay outside the folder that is handed off.
damaged=${out}_damaged
rm -rf "$out" "$damaged"
mkdir -p "$out"/{logs,gds,lef,liberty,netlist,spef,sdc,upf,ir} "$damaged"
: > "$out/logs/steps.tsv"
: > "$out/logs/files.tsv"
failed=()

# One step: its log, its status and the last verdict line that it printed
step() {
  local name=$1
  shift
  local start=$SECONDS status=PASS
  echo "=== $name"
  if ! "$@" > "$out/logs/$name.log" 2>&1; then
    status=FAIL
    failed+=("$name")
    tail -15 "$out/logs/$name.log"
  fi
  local result
  result=$(grep -E "(PASS|FAIL|^written|worst drop)" "$out/logs/$name.log" | tail -1)
  printf "%s\t%s\t%s\t%s\n" "$name" "$status" "$((SECONDS - start))" "${result:-no verdict line}" \
    >> "$out/logs/steps.tsv"
  echo "$status $name ($((SECONDS - start)) s) ${result:-}"
}

# A file of the hand-off: path in the folder, level, kind, source, checking steps
record() {
  printf "%s\t%s\t%s\t%s\t%s\n" "$@" >> "$out/logs/files.tsv"
}

# A check run on a damaged copy passes only when it fails with the named lines.
must_fail() {
  local log=$1
  shift
  local expected=$1
  shift
  if "$@" > "$log" 2>&1; then
    echo "FAIL  the check passed a damaged copy: $*"
    return 1
  fi
  if ! grep -q -- "$expected" "$log"; then
    echo "FAIL  the check failed on the damaged copy without the line: $expected"
    tail -5 "$log"
    return 1
  fi
  echo "failed as it must: $(grep -m1 -- "$expected" "$log")"
}

inputs() {
  local missing=0
  for file in "$@"; do
    if [ ! -s "$file" ]; then
      echo "FAIL  missing or empty: $file"
      missing=1
    fi
  done
  [ $missing -eq 0 ] && echo "INPUTS PASS: $# files"
}

top_spefs=()
site_spefs=()
for corner in $corners; do
  top_spefs+=("$SIGNOFF_DIR/donghae_seq/parasitics/${corner#*:}.spef")
  site_spefs+=("$SIGNOFF_DIR/seq_site/parasitics/${corner#*:}.spef")
done
step inputs inputs "$TOP_FINAL".{odb,gds} "$SITE_FINAL".{odb,gds} "${top_spefs[@]}" "${site_spefs[@]}" \
  "$SITE_VIEWS"/seq_site{.lef,_slow.lib,_typ.lib,_fast.lib} $REPORTS "$LOAD_VCD" \
  "$SIGNOFF_DIR"/{seq_site,donghae_seq}/ir/{VDD,VSS}.voltage.csv "$SIGNOFF_DIR/donghae_seq/ir/VDD_SITE.voltage.csv"

# GDS, as the flow streamed and sign-off judged it
cp "$TOP_FINAL.gds" "$out/gds/donghae_seq.gds"
cp "$SITE_FINAL.gds" "$out/gds/seq_site.gds"
kit_gds="$kit/sg13g2_stdcell/gds/sg13g2_stdcell.gds $kit/sg13g2_sram/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds
  $kit/sg13g2_sram/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds"
step gds_top python3 scripts/handoff_gds_check.py "$out/gds/donghae_seq.gds" donghae_seq \
  --expect seq_site=4 RM_IHPSG13_1P_512x64_c2_bm_bist=8 RM_IHPSG13_2P_512x32_c2_bm_bist=8 \
  --kit-gds $kit_gds --same seq_site="$out/gds/seq_site.gds"
step gds_site python3 scripts/handoff_gds_check.py "$out/gds/seq_site.gds" seq_site \
  --expect RM_IHPSG13_2P_512x32_c2_bm_bist=2 --kit-gds $kit_gds
record gds/donghae_seq.gds donghae_seq gds "$TOP_FINAL.gds" gds_top,gds_damaged,provenance_top
record gds/seq_site.gds seq_site gds "$SITE_FINAL.gds" gds_site,gds_damaged,provenance_site

# Abstract and netlists
views() {
  HANDOFF_DB=$1 HANDOFF_LEF=$2 HANDOFF_DIR=$out HANDOFF_THREADS=$THREADS $openroad flow/handoff_views.tcl
}
step views_top views "$TOP_FINAL.odb" "$out/lef/donghae_seq.lef"
step views_site views "$SITE_FINAL.odb" ""
step lef python3 scripts/handoff_lef_check.py "$out/lef/donghae_seq.lef"
record lef/donghae_seq.lef donghae_seq lef "$TOP_FINAL.odb" views_top,lef,lef_damaged
step netlist_top python3 scripts/handoff_netlist_check.py donghae_seq "$out/netlist/donghae_seq.v" \
  "$out/netlist/donghae_seq.pg.v" --spec-ports --supplies VDD VDD_SITE VSS \
  --instance-supply 'u_site\d:VDD=VDD_SITE' '.*:VDD=VDD' '.*:VSS=VSS' '.*:VDD!=VDD' '.*:VDDARRAY!=VDD' '.*:VSS!=VSS'
step netlist_site python3 scripts/handoff_netlist_check.py seq_site "$out/netlist/seq_site.v" \
  "$out/netlist/seq_site.pg.v" --supplies VDD VSS \
  --instance-supply '.*:VDD=VDD' '.*:VSS=VSS' '.*:VDD!=VDD' '.*:VDDARRAY!=VDD' '.*:VSS!=VSS'
for level in donghae_seq seq_site; do
  database=$TOP_FINAL.odb
  short=top
  if [ $level = seq_site ]; then
    database=$SITE_FINAL.odb
    short=site
  fi
  record netlist/$level.v $level netlist "$database" views_$short,netlist_$short
  record netlist/$level.pg.v $level netlist "$database" views_$short,netlist_$short,netlist_damaged
done

# Liberty, one session for each corner
liberty() {
  local corner=$1 spef=$2
  LEVEL=donghae_seq FLOW_DIR=flow BUILD_DIR=$out BLOCK_VIEWS=$SITE_VIEWS CORNER=$corner \
    SDC_FILE=constraints/donghae_seq.func.sdc HANDOFF_DB=$TOP_FINAL.odb HANDOFF_THREADS=$THREADS \
    HANDOFF_SDC_DIR=$out/liberty/sdc HANDOFF_SPEF=$spef HANDOFF_LIB=$out/liberty/donghae_seq_$corner.lib \
    $openroad flow/handoff_liberty.tcl
}
views_args=()
for corner in $corners; do
  name=${corner%%:*}
  step liberty_$name liberty $name "$SIGNOFF_DIR/donghae_seq/parasitics/${corner#*:}.spef"
  record liberty/donghae_seq_$name.lib donghae_seq liberty \
    "$TOP_FINAL.odb, ${corner#*:}.spef, constraints/donghae_seq.func.sdc" liberty_$name,liberty_check,liberty_damaged
  views_args+=("$name=$out/liberty/donghae_seq_$name.lib")
done
step liberty_check python3 scripts/handoff_liberty_check.py "${views_args[@]}"
for file in "$out"/liberty/sdc/*.sdc; do
  record "liberty/sdc/$(basename "$file")" donghae_seq sdc \
    "constraints/$(basename "$file") without the clock ports' driver" liberty_slow,liberty_typ,liberty_fast
done

# Parasitics from sign-off's extraction
for corner in $corners; do
  for level in donghae_seq seq_site; do
    cp "$SIGNOFF_DIR/$level/parasitics/${corner#*:}.spef" "$out/spef/$level.${corner#*:}.spef"
  done
done
step provenance_top python3 scripts/handoff_provenance.py donghae_seq --odb "$TOP_FINAL.odb" \
  --gds "$out/gds/donghae_seq.gds" --reports $REPORTS --spef "$out"/spef/donghae_seq.*.spef \
  --views "$SITE_VIEWS"/seq_site{.lef,_slow.lib,_typ.lib,_fast.lib} "$SITE_FINAL.gds"
step provenance_site python3 scripts/handoff_provenance.py seq_site --odb "$SITE_FINAL.odb" \
  --gds "$out/gds/seq_site.gds" --reports $REPORTS --spef "$out"/spef/seq_site.*.spef
for corner in $corners; do
  for level in donghae_seq seq_site; do
    short=top
    [ $level = seq_site ] && short=site
    record spef/$level.${corner#*:}.spef $level spef "$SIGNOFF_DIR/$level/parasitics" \
      provenance_$short,provenance_damaged
  done
done

# Constraints of every mode, as committed and as read on the final layout
sdc_modes() {
  local level=$1 database=$2 libraries=$3 status=0
  for mode in func standby shift; do
    HANDOFF_DB=$database HANDOFF_THREADS=$THREADS HANDOFF_LIBS=$libraries HANDOFF_SDC=constraints/$level.$mode.sdc \
      HANDOFF_WRITTEN_SDC=$out/sdc/$level.$mode.written.sdc $openroad flow/handoff_sdc.tcl || status=1
    HANDOFF_DB=$database HANDOFF_THREADS=$THREADS HANDOFF_LIBS=$libraries \
      HANDOFF_SDC=$out/sdc/$level.$mode.written.sdc HANDOFF_WRITTEN_SDC= $openroad flow/handoff_sdc.tcl || status=1
    if ! grep -q "^create_clock" "$out/sdc/$level.$mode.written.sdc" 2>/dev/null; then
      echo "FAIL  $level $mode: no clock in the written constraints"
      status=1
    fi
  done
  [ $status -eq 0 ] && echo "SDC PASS: $level, three modes read, written and read back"
}
cp constraints/donghae_seq.*.sdc constraints/seq_site.*.sdc "$out/sdc/"
libraries="$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
step sdc_top sdc_modes donghae_seq "$TOP_FINAL.odb" \
  "$libraries $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib $SITE_VIEWS/seq_site_slow.lib"
step sdc_site sdc_modes seq_site "$SITE_FINAL.odb" \
  "$libraries $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib"
for file in constraints/donghae_seq.*.sdc constraints/seq_site.*.sdc; do
  level=$(basename "$file" | cut -d. -f1)
  short=top
  [ "$level" = seq_site ] && short=site
  record "sdc/$(basename "$file")" "$level" sdc "$file" sdc_$short
done
for level in donghae_seq seq_site; do
  short=top
  [ $level = seq_site ] && short=site
  for mode in func standby shift; do
    record sdc/$level.$mode.written.sdc $level sdc "constraints/$level.$mode.sdc on the final database" sdc_$short
  done
done

# Power intent, read on the top's final database
cp upf/donghae_seq.upf "$out/upf/"
step upf env CHECK_DB="$TOP_FINAL.odb" UPF_FILE=upf/donghae_seq.upf UPF_OUT="$out/upf/donghae_seq.read.upf" \
  $openroad scripts/upf_check.tcl
record upf/donghae_seq.upf donghae_seq upf upf/donghae_seq.upf upf
record upf/donghae_seq.read.upf donghae_seq upf "upf/donghae_seq.upf as read on $TOP_FINAL.odb" upf

# IR maps and tables from sign-off's IR runs
step ir_maps_site python3 scripts/ir_map.py seq_site "$SIGNOFF_DIR/seq_site/ir" "$out/ir" VDD VSS
step ir_maps_top python3 scripts/ir_map.py donghae_seq "$SIGNOFF_DIR/donghae_seq/ir" "$out/ir" VDD VDD_SITE VSS \
  --sparse VDD_SITE
for net in VDD VSS; do
  cp "$SIGNOFF_DIR/seq_site/ir/$net.voltage.csv" "$out/ir/ir_seq_site_$net.voltage.csv"
  record ir/ir_seq_site_$net.png seq_site ir "$SIGNOFF_DIR/seq_site/ir/$net.voltage.csv" ir_maps_site
  record ir/ir_seq_site_$net.voltage.csv seq_site ir "$SIGNOFF_DIR/seq_site/ir" ir_maps_site
done
for net in VDD VDD_SITE VSS; do
  cp "$SIGNOFF_DIR/donghae_seq/ir/$net.voltage.csv" "$out/ir/ir_donghae_seq_$net.voltage.csv"
  record ir/ir_donghae_seq_$net.png donghae_seq ir "$SIGNOFF_DIR/donghae_seq/ir/$net.voltage.csv" ir_maps_top
  record ir/ir_donghae_seq_$net.voltage.csv donghae_seq ir "$SIGNOFF_DIR/donghae_seq/ir" ir_maps_top
done

# Drop of each chip rail at 1.25 times the full-load power
# Sign-off's IR runs take the power averaged over the whole workload run, loading and idle time included, so each
# run's drop is scaled up to the power with all four sites running before the site's and the top's are added.
step ir_power env OUT_FILE="$out/ir/full_load_power.txt" TOP_NETLIST="$TOP_FINAL.v" SITE_NETLIST="$SITE_FINAL.v" \
  TOP_SPEF="$SIGNOFF_DIR/donghae_seq/parasitics/typ_1p20V_25C.spef" \
  SITE_SPEF="$SIGNOFF_DIR/seq_site/parasitics/typ_1p20V_25C.spef" LOAD_VCD="$LOAD_VCD" \
  sta -no_init -threads "$THREADS" -exit scripts/handoff_power.tcl
step ir_summary python3 scripts/handoff_ir.py "$SIGNOFF_DIR/seq_site/ir" "$SIGNOFF_DIR/donghae_seq/ir" \
  "$out/ir/full_load_power.txt" "$out/ir/ir_summary.txt"
record ir/full_load_power.txt donghae_seq ir "$TOP_FINAL.v, $SITE_FINAL.v, $LOAD_VCD" ir_power
record ir/ir_summary.txt donghae_seq ir "$SIGNOFF_DIR/{seq_site,donghae_seq}/ir, ir/full_load_power.txt" ir_summary

# Checks on damaged copies
damaged_lef() {
  local status=0
  python3 scripts/handoff_damage.py lef "$out/lef/donghae_seq.lef" "$damaged/donghae_seq.lef" || return 1
  must_fail "$damaged/lef.log" "supply pin VSS has taps north 3, south 2" \
    python3 scripts/handoff_lef_check.py "$damaged/donghae_seq.lef" || status=1
  grep -q "south pins out of formatter order at position 0: site0_fail\[0\]" "$damaged/lef.log" || {
    echo "FAIL  the swapped south pins were not found"
    status=1
  }
  [ $status -eq 0 ] && echo "DAMAGED LEF PASS: the check failed on it"
}
step lef_damaged damaged_lef

damaged_gds() {
  python3 scripts/handoff_damage.py gds "$out/gds/seq_site.gds" "$damaged/seq_site.gds" \
    --cell RM_IHPSG13_2P_512x32_c2_bm_bist || return 1
  must_fail "$damaged/gds.log" "cell RM_IHPSG13_2P_512x32_c2_bm_bist is empty and referenced" \
    python3 scripts/handoff_gds_check.py "$damaged/seq_site.gds" seq_site \
    --expect RM_IHPSG13_2P_512x32_c2_bm_bist=2 --kit-gds $kit_gds && echo "DAMAGED GDS PASS: the check failed on it"
}
step gds_damaged damaged_gds

# The slow view given as the fast one stands for a view written with several corners loaded.
step liberty_damaged must_fail "$damaged/liberty.log" "clock to output not ordered slow > typ > fast" \
  python3 scripts/handoff_liberty_check.py "slow=$out/liberty/donghae_seq_slow.lib" \
  "typ=$out/liberty/donghae_seq_typ.lib" "fast=$out/liberty/donghae_seq_slow.lib"

damaged_netlist() {
  python3 scripts/handoff_damage.py netlist "$out/netlist/donghae_seq.pg.v" "$damaged/donghae_seq.pg.v" || return 1
  must_fail "$damaged/netlist.log" "u_site0 (seq_site) has VDD on VDD, expected VDD_SITE" \
    python3 scripts/handoff_netlist_check.py donghae_seq "$out/netlist/donghae_seq.v" "$damaged/donghae_seq.pg.v" \
    --spec-ports --supplies VDD VDD_SITE VSS --instance-supply 'u_site\d:VDD=VDD_SITE' '.*:VDD=VDD' '.*:VSS=VSS' \
    && echo "DAMAGED NETLIST PASS: the check failed on it"
}
step netlist_damaged damaged_netlist

# The site's database and parasitics given as the top's
step provenance_damaged must_fail "$damaged/provenance.log" "no sign-off run of donghae_seq read this database" \
  python3 scripts/handoff_provenance.py donghae_seq --odb "$SITE_FINAL.odb" --gds "$out/gds/seq_site.gds" \
  --reports $REPORTS --spef "$out/spef/seq_site.slow_1p08V_125C.spef"
rm -f "$damaged/seq_site.gds"

# Manifest
step manifest python3 scripts/handoff_manifest.py "$out" --reports $REPORTS \
  --configuration signoff/donghae_seq.toml \
  --level donghae_seq "$TOP_RUN" "$TOP_COMMIT" "$TOP_FINAL.odb" \
  --level seq_site "$SITE_RUN" "$SITE_COMMIT" "$SITE_FINAL.odb"

echo
cut -f1-3 "$out/logs/steps.tsv" | column -t
if [ ${#failed[@]} -gt 0 ]; then
  echo "HANDOFF FAIL: ${#failed[@]} steps failed: ${failed[*]}"
  exit 1
fi
echo "HANDOFF PASS"
