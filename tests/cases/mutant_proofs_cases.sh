#!/usr/bin/env bash
# The mutant proofs fail on a proof without a verdict and on a case that they do not know.
set -u
cd "$(dirname "$0")/../.."

out=${CHECKS_DIR:-build/checks}/selftest/mutant_proofs
mkdir -p "$out"
passed=0
failed=0

# expect CODE MESSAGE COMMAND...: the command exits with CODE and prints MESSAGE
expect() {
  local code=$1 message=$2
  shift 2
  "$@" >"$out/last.log" 2>&1
  local actual=$?
  if [ "$actual" -eq "$code" ] && grep -qF -- "$message" "$out/last.log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "FAILED: $* (exit $actual, wanted $code with '$message')"
    tail -20 "$out/last.log" | sed 's/^/    /'
  fi
}

proofs() {
  python3 formal/mutant_proofs.py --out "$out/runs" "$@"
}

# One step of induction leaves the interpolator proof undecided, and forty steps do not fit in a second.
expect 1 "got UNKNOWN  WRONG  undecided, the induction step fails" proofs --depth 1 interp
expect 1 "got TIMEOUT  WRONG" proofs --depth 40 --timeout 1 interp
expect 1 "mutant_proofs: FAIL, 1 of 1 cases without their expected verdict" proofs --depth 1 interp
expect 0 "mutant_proofs: PASS, 2 cases with their expected verdicts" proofs interp interp_reset_high
expect 2 "mutant_proofs: ERROR, no case windows_all" proofs windows_all

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
