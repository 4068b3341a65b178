# rows of tb/pending whose key matches NAME, for NAME:CHECK keys (with a
# colon, sign-off items) or for an own check's key without one
rows() {
  local name=$1 kind=$2 key reason
  [ -f tb/pending ] || return 0
  while read -r key reason; do
    case $key in ''|'#'*) continue ;; esac
    if [ "$kind" = signoff ] && [[ $key == *:* ]] && [[ $name == ${key%%:*} ]]; then
      echo "$key $reason"
    elif [ "$kind" = own ] && [ "$key" = "$name" ]; then
      echo "$key $reason"
    fi
  done < tb/pending
}

# Under --release nothing may be open. A configuration with a miss listed in
# tb/pending therefore runs without it and must give SIGNOFF OPEN, which
# leaves only its listed rows failing; any other must give SIGNOFF PASS under
# SIGNOFF_BARS (--release for a release run).
signoff_release() {
  local name=$1 listed out status verdict=PASS bars=${SIGNOFF_BARS:-}
  listed=$(rows "$name" signoff)
  if [ -n "$listed" ]; then
    verdict=OPEN
    bars=
    echo "$name has rows in tb/pending, so it runs without --release and must give SIGNOFF OPEN:"
    sed 's/^/  /' <<< "$listed"
  fi
  out=$(signoff run "signoff/$name.toml" $bars)
  status=$?
  echo "$out"
  [ $status -eq 0 ] && grep -q "^SIGNOFF $verdict" <<< "$out"
}

# An own check listed in tb/pending under its name stands open: its failure
# is the listed miss, and a pass fails so that the row is removed.
own() {
  local name=$1 listed
  shift
  listed=$(rows "$name" own)
  if [ -z "$listed" ]; then
    "$@"
    return
  fi
  echo "listed in tb/pending: $listed"
  if "$@"; then
    echo "$name passes, so its row in tb/pending must be removed"
    return 1
  fi
  echo "$name fails as listed"
}
