#!/usr/bin/env bash
# Own sign-off scripts

set -u
cd "$(dirname "$0")/.."
log_dir=${CHECK_DIR:-build/checks}
mkdir -p "$log_dir"
passed=0
failed=0
failures=""

# Run each check through its make target, keep its log, go on after a failure
for name in "$@"; do
  log=$log_dir/$name.log
  start=$SECONDS
  echo "signoff-scripts: $name"
  make --no-print-directory "check-$name" 2>&1 | tee "$log"
  if [ "${PIPESTATUS[0]}" -eq 0 ]; then
    passed=$((passed + 1))
    echo "signoff-scripts: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "signoff-scripts: $name FAILED in $((SECONDS - start)) s, log in $log"
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "signoff-scripts: failed:$failures"
fi
echo "signoff-scripts: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$#" -gt 0 ]
