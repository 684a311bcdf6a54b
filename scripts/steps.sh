# Steps of a checking script: each runs one command into its own log and is counted as passed, failed or
# listed (a failure whose key heads a row of signoff/pending). The caller sets out= first.
passed=0
failed=0
listed=0
failures=()

# step NAME [--listed KEY] COMMAND...: a failing step whose KEY heads a row of signoff/pending is a
# listed miss, printed but not counted as a failure
step() {
  local name=$1
  shift
  local key=""
  if [ "${1:-}" = "--listed" ]; then
    key=$2
    shift 2
  fi
  local log="$out/$name.log"
  local start=$SECONDS
  echo "=== $name: $*"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "--- $name passed ($((SECONDS - start)) s)"
  elif [ -n "$key" ] && grep -q "^$key[[:space:]]" signoff/pending; then
    listed=$((listed + 1))
    echo "--- $name missed, listed in signoff/pending ($((SECONDS - start)) s):"
    grep "^$key[[:space:]]" signoff/pending
    tail -8 "$log"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "--- $name FAILED ($((SECONDS - start)) s), last lines of $log:"
    tail -25 "$log"
  fi
  grep -E '^(SIGNOFF|FIGURE|setup wns|hold worst|cells )' "$log" | tail -12 || true
}

# summary LABEL: the counts, and exit status 1 on an unlisted failure
summary() {
  echo
  if [ "$failed" -ne 0 ]; then
    echo "failed: ${failures[*]}"
  fi
  echo "listed misses: $listed (see signoff/pending)"
  echo "$1: $passed passed, $failed failed"
  [ "$failed" -eq 0 ]
}

# Commands beside the steps
# 'later NAME COMMAND...' runs a command into NAME.run, with its exit status in NAME.status. Put into the
# background, one or a list of them runs beside the steps; once it is waited for, the step
# 'result NAME' prints the output and passes on the status.
later() {
  local name=$1
  shift
  rm -f "$out/$name.status"
  "$@" > "$out/$name.run" 2>&1
  echo $? > "$out/$name.status"
}

result() {
  cat "$out/$1.run" 2> /dev/null
  if [ ! -s "$out/$1.status" ]; then
    echo "$1 did not finish"
    return 1
  fi
  return "$(cat "$out/$1.status")"
}
