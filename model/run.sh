#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

OUT=build/model
LIMIT=${MODEL_LIMIT:-290}
THREADS=${MODEL_THREADS:-$(( $(nproc) < 8 ? $(nproc) : 8 ))}
mkdir -p "$OUT"

for tool in rumur cc timeout; do
    command -v "$tool" >/dev/null || { echo "missing tool: $tool (apt-get install rumur gcc)"; exit 1; }
done

failures=0
summary="$OUT/summary.txt"
: > "$summary"

# run NAME MODEL EXPECT LIVENESS [CONST=VALUE ...]
# EXPECT is "pass" or a pattern (grep -E) of the error that the run must report.
run() {
    local name=$1 model=$2 expect=$3 liveness=$4
    shift 4
    local src="$OUT/$name.m"
    cp "model/$model.m" "$src"
    for setting in "$@"; do
        local key=${setting%%=*} value=${setting#*=}
        grep -qE "^  $key: " "$src" || { echo "$name: no constant $key"; failures=$((failures + 1)); return; }
        sed -i -E "s/^(  $key: )[^;]*;/\1$value;/" "$src"
    done
    if [ "$liveness" = no ]; then
        sed -i '/^liveness/,$d' "$src"
    fi

    rumur --quiet --deadlock-detection stuck --pack-state off --threads "$THREADS" \
        --output "$OUT/$name.c" "$src"
    cc -O2 -mcx16 -o "$OUT/$name" "$OUT/$name.c" -lpthread

    local start=$SECONDS status=0
    timeout "$LIMIT" "$OUT/$name" > "$OUT/$name.log" 2>&1 || status=$?
    local took=$((SECONDS - start))
    local states
    states=$(grep -oE '^[[:space:]]+[0-9]+ states' "$OUT/$name.log" | tail -1 | tr -d '[:space:]a-z' || true)

    local verdict found
    found=$(grep -m1 -A2 'error trace for the error' "$OUT/$name.log" | tail -1 | sed 's/^[[:space:]]*//' || true)
    if [ "$status" = 124 ]; then
        verdict="FAIL time-out after ${LIMIT} s"
    elif [ "$expect" = pass ]; then
        if [ "$status" = 0 ] && grep -q 'No error found' "$OUT/$name.log"; then
            verdict="pass"
        else
            verdict="FAIL $found"
        fi
    else
        if [ "$status" != 0 ] && grep -qE "$expect" "$OUT/$name.log"; then
            verdict="pass (counterexample: $found)"
        else
            verdict="FAIL expected counterexample \"$expect\" not found"
        fi
    fi
    case $verdict in FAIL*) failures=$((failures + 1)) ;; esac
    printf '%-26s %10s states %5d s  %s\n' "$name" "${states:-?}" "$took" "$verdict" | tee -a "$summary"
}

# LINK PROTOCOL
run link_collide           nap_link pass     no
run link_grant2            nap_link pass     no  SENDERS=1 GRANT=2 PACKETS=3
run link_both_returns      nap_link pass     no  RETURN_FLOWS=2 PACKETS=1
run link_fabric_stop       nap_link pass     no  FABRIC_STEPS=true FABRIC_STOP=true
run link_quiescence        nap_link pass     yes SENDERS=1 FABRIC_STEPS=true EARLY_STOP=true PACKETS=3
run link_cut_through_lock  nap_link deadlock no  FABRIC_STEPS=true FABRIC_STOP=true CUT_THROUGH=true
run link_cut_through_cred  nap_link deadlock no  SENDERS=1 FABRIC_STEPS=true FABRIC_STOP=true CUT_THROUGH=true
run link_cut_through_mid   nap_link pass     no  SENDERS=1 FABRIC_STEPS=true FABRIC_STOP=true CUT_THROUGH=true CREDIT_MID_PACKET=true

# TABLE PIPELINE
run tbl_contention         nap_tbl_ctl pass no  BUDGET=4
run tbl_arbiter            nap_tbl_ctl pass no  DATA=false RXT_OPS=1 RGT_OPS=1
run tbl_write_first        nap_tbl_ctl pass no  ONE_NEW=true BUDGET=4 WRITE_FIRST=true
run tbl_no_bypass1         nap_tbl_ctl "differs from the atomic|stale entry" no ONE_NEW=true BUDGET=3 BYPASS1=false
run tbl_no_bypass2         nap_tbl_ctl "differs from the atomic|stale entry" no ONE_NEW=true BUDGET=3 BYPASS2=false
run tbl_no_bypass3         nap_tbl_ctl "differs from the atomic|stale entry" no ONE_NEW=true BUDGET=3 BYPASS3=false
run tbl_register_bound7    nap_tbl_ctl "register request starved" no DATA=false RXT_OPS=1 RGT_OPS=1 REG_BOUND=7

echo "failures: $failures" | tee -a "$summary"
[ "$failures" = 0 ]
