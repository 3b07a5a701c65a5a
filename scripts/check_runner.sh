# Named checks with kept logs
# Sourced by ci.sh and signoff.sh, which set out and label first.
passed=0
failed=0

# Run one named check, keeping its log
check() {
  local name=$1
  shift
  local start
  start=$(date +%s)
  echo "$label: $name started"
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "$label: $name passed in $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    echo "$label: $name FAILED in $(( $(date +%s) - start )) s, last lines of $out/$name.log:"
    tail -n 25 "$out/$name.log" | sed 's/^/    /'
  fi
}
