#!/bin/sh
# One check session with its figures

# Usage: run_session.sh TAG LOG COMMAND...
# The command's output goes to LOG, and its lines that begin with "TAG:" are shown. A session that
# ends without a PASS or FAIL line of its own, or with an exit other than 0, fails.
tag=$1
log=$2
shift 2
mkdir -p "$(dirname "$log")"

# Run the session
start=$(date +%s)
"$@" > "$log" 2>&1
status=$?

# Show its figures and judge its end
grep -h "^$tag:" "$log"
if ! grep -q "^$tag: .*\(PASS\|FAIL\)" "$log"; then
  tail -n 5 "$log"
  echo "$tag: FAIL the session ended without a verdict (exit $status), see $log"
  exit 1
fi
if [ "$status" -ne 0 ] && ! grep -q "^$tag: .*FAIL" "$log"; then
  tail -n 5 "$log"
  echo "$tag: FAIL the session ended with exit $status, see $log"
  exit 1
fi
echo "$tag: session done in $(( $(date +%s) - start )) s, log in $log"
if grep -q "^$tag: .*FAIL" "$log"; then
  exit 1
fi
exit $status
