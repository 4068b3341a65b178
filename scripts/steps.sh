mkdir -p "$1"
log_dir=$1
passed=0
failed=0

step() {
  local name=$1
  shift
  local log=$log_dir/$name.log
  local begin=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "pass  $name ($((SECONDS - begin)) s)"
  else
    failed=$((failed + 1))
    echo "FAIL  $name ($((SECONDS - begin)) s), last lines of $log:"
    tail -20 "$log" | sed 's/^/      /'
  fi
}

