#!/usr/bin/env bash
# Release run: both levels from the committed files, sign-off and the own checks, with each step's wall time.
set -u
out=build/release
mkdir -p "$out"
: > "$out/times.txt"
passed=0
failed=0
failed_names=()
site_jobs=${SITE_SIGNOFF_JOBS:-8}
top_jobs=${TOP_SIGNOFF_JOBS:-12}
make=${MAKE:-make}

finish() {
  local name=$1 status=$2 start=$3
  local seconds=$(( $(date +%s) - start ))
  echo "$name $seconds s" >> "$out/times.txt"
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "PASS $name ($seconds s)"
  else
    failed=$((failed + 1))
    failed_names+=("$name")
    echo "FAIL $name ($seconds s); last lines of $out/$name.log:"
    tail -25 "$out/$name.log"
  fi
  grep -h "^SIGNOFF \|^PASS \|^FAIL \|^OPEN \|^ANTENNA GDS " "$out/$name.log" | sed 's/^/    /' || true
}

step() {
  local name=$1
  shift
  local start
  start=$(date +%s)
  echo "=== $name: $*"
  bash -c "$*" > "$out/$name.log" 2>&1
  finish "$name" $? "$start"
}

# Site flow
step site_flow "$make abstract && $make LEVEL=seq_site gds"

# Site sign-off beside the top's flow
# The top runs 4 threads up to global route and its pinned count in detailed routing; the site's sign-off is
# mostly done by the time the top's router starts.
start=$(date +%s)
echo "=== signoff_seq_site (beside top_flow)"
signoff run signoff/seq_site.toml -j "$site_jobs" --record > "$out/signoff_seq_site.log" 2>&1 &
site_pid=$!
# The site's GDS antenna check, one thread, beside the same flow
antenna_site_start=$(date +%s)
ANTENNA_THREADS=1 $make antenna-gds-seq_site > "$out/antenna_gds_seq_site.log" 2>&1 &
antenna_site_pid=$!
step top_flow "$make LEVEL=donghae_seq gds"
wait "$site_pid"
finish signoff_seq_site $? "$start"
wait "$antenna_site_pid"
finish antenna_gds_seq_site $? "$antenna_site_start"

# Top sign-off, with the own checks that read only the final netlists and layouts beside it; the checks that read
# sign-off's parasitics or IR results follow it. The checks run one at a time, on the cores that sign-off leaves.
start=$(date +%s)
echo "=== signoff_donghae_seq (beside the layout-only checks)"
signoff run signoff/donghae_seq.toml -j "$top_jobs" --record > "$out/signoff_donghae_seq.log" 2>&1 &
top_pid=$!
# The top's GDS antenna check (over half an hour) beside them, on two threads
antenna_top_start=$(date +%s)
ANTENNA_THREADS=2 $make antenna-gds-donghae_seq > "$out/antenna_gds_donghae_seq.log" 2>&1 &
antenna_top_pid=$!
for check in scan-sim standby-sim upf-check utilisation; do
  step "${check//-/_}" "$make $check"
done
wait "$top_pid"
finish signoff_donghae_seq $? "$start"
wait "$antenna_top_pid"
finish antenna_gds_donghae_seq $? "$antenna_top_start"
for check in flat-timing clock-report idle-ratio ir-maps; do
  step "${check//-/_}" "$make $check"
done

if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failed_names[*]}"
fi
echo "release: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
