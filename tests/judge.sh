# Shared by the fault tests, which source it after setting $out and
# status=0. judge NAME MESSAGE RC judges one planted fault whose command
# ended with RC and wrote $out/NAME.log: the command must have failed and
# the log must hold MESSAGE. A miss prints FAIL and sets status=1.
judge() {
  local name=$1 message=$2 result=$3
  if [ "$result" -eq 0 ]; then
    echo "FAIL $name: the check passed"
    status=1
  elif ! grep -q -- "$message" "$out/$name.log"; then
    echo "FAIL $name: stopped without '$message' (see $out/$name.log)"
    status=1
  else
    echo "pass $name: $(grep -m 1 -- "$message" "$out/$name.log")"
  fi
}
