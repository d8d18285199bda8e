#!/usr/bin/env bash
# Write-combining protocol models

set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=${MURPHI_BUILD:-$root/build/murphi}
limit=${MURPHI_LIMIT:-300}
threads=2
passed=0
failed=0

usage() {
  echo "usage: $0 [--no-faults] [message|cycle]..."
  exit 2
}

faults=1
models=()
for arg in "$@"; do
  case $arg in
    --no-faults) faults=0 ;;
    message|cycle) models+=("$arg") ;;
    *) usage ;;
  esac
done
if [ ${#models[@]} -eq 0 ]; then
  models=(message cycle)
fi

if ! command -v rumur >/dev/null || ! command -v cc >/dev/null; then
  echo "FAIL: rumur and cc are needed (Debian packages rumur and gcc)"
  echo "0 passed, 1 failed"
  exit 1
fi
mkdir -p "$out"

# Deadlock mode per model
deadlock_mode() {
  case $1 in
    message) echo stuck ;;
    cycle) echo stuttering ;;
  esac
}

# Faults and the error that each must raise (extended regular expression)
message_faults=(
  "1|^data: "
  "2|^(message: tail request during the drain|pass end: .*)$"
  "3|^order: completion record before every write was acknowledged$"
  "4|^data: "
  "5|^data: word written twice in the pass$"
  "6|^(data|list|pass end): "
)
cycle_faults=(
  "1|^data: "
  "2|^data: "
  "3|^data: "
  "4|^data: "
  "5|^data: "
  "6|^data: "
  "7|^deadlock$"
  "8|^data: "
)

pass() {
  echo "PASS: $1"
  passed=$((passed + 1))
}

fail() {
  echo "FAIL: $1"
  failed=$((failed + 1))
}

# Generate, compile and run one verifier; sets status, summary and message
check() {
  local name=$1 source=$2 mode=$3
  local log="$out/$name.log"
  status=build
  summary=""
  message=""
  if ! rumur --threads "$threads" --deadlock-detection "$mode" \
       --colour off --output "$out/$name.c" "$source" >"$out/$name.rumur.log" 2>&1; then
    sed -n 1,5p "$out/$name.rumur.log"
    return
  fi
  if ! cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread >"$out/$name.cc.log" 2>&1; then
    sed -n 1,5p "$out/$name.cc.log"
    return
  fi

  local start=$SECONDS rc
  timeout "$limit" "$out/$name" >"$log" 2>&1
  rc=$?
  local seconds=$((SECONDS - start))
  summary="$(grep -oE '[0-9]+ states' "$log" | tail -1), ${seconds} s"
  message=$(sed -n '/following is the error trace/{n;n;p;q}' "$log" | sed 's/^[[:space:]]*//')
  if [ "$rc" -eq 124 ]; then
    status=timeout
  elif [ "$rc" -eq 0 ] && grep -q "No error found" "$log"; then
    status=clean
  elif [ "$rc" -eq 1 ] && grep -q "error(s) found" "$log"; then
    status=error
  else
    status="exit $rc"
  fi
}

for model in "${models[@]}"; do
  source="$here/wc_$model.m"
  mode=$(deadlock_mode "$model")

  # Check the model as documented
  echo "== wc_$model: checking, limit ${limit} s"
  check "wc_$model" "$source" "$mode"
  grep -E '^[[:space:]]*cover ".*" (hit|not hit)' "$out/wc_$model.log" 2>/dev/null \
    | sed 's/^[[:space:]]*/   /'
  case $status in
    clean) pass "wc_$model: no error ($summary)" ;;
    timeout) fail "wc_$model: no result within ${limit} s" ;;
    error) fail "wc_$model: ${message:-cover not hit}; trace in $out/wc_$model.log" ;;
    *) fail "wc_$model: $status" ;;
  esac

  if [ "$faults" -eq 0 ]; then
    continue
  fi

  # Check that each injected fault is caught
  list="${model}_faults[@]"
  for item in "${!list}"; do
    fault=${item%%|*}
    expect=${item#*|}
    variant="$out/wc_${model}_fault$fault.m"
    sed "s/^  FAULT : 0;$/  FAULT : $fault;/" "$source" >"$variant"
    if ! grep -q "^  FAULT : $fault;$" "$variant"; then
      fail "wc_$model fault $fault: FAULT constant not found"
      continue
    fi
    echo "== wc_$model fault $fault: expecting $expect"
    check "wc_${model}_fault$fault" "$variant" "$mode"
    if [ "$status" = error ] && printf '%s\n' "$message" | grep -Eq "$expect"; then
      pass "wc_$model fault $fault caught: $message ($summary)"
    elif [ "$status" = timeout ]; then
      fail "wc_$model fault $fault: no result within ${limit} s"
    else
      fail "wc_$model fault $fault: $status, \"$message\""
    fi
  done
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
