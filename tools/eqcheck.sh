#!/bin/sh
# usage: eqcheck.sh NETLIST STAGES WORK
set -eu

netlist=$(realpath -e "$1")
stages=$(realpath -e "$2")
work=$(realpath -m "$3")
tools=$(dirname "$(realpath -e "$0")")

for name in EQCHECK_TOP EQCHECK_RTL EQCHECK_LIBS EQCHECK_CLOCKS EQCHECK_CONSTANTS EQCHECK_REMOVED_PORTS \
    EQCHECK_BUDGET_S EQCHECK_THREADS GATESYN EQCHECK; do
  eval "value=\${$name:-}"
  if [ -z "$value" ]; then
    echo "eqcheck.sh: $name is not set"
    exit 1
  fi
done

# WORKING FOLDER
# eqcheck refuses paths through a symbolic link and inputs in its working
# folder, so every input is resolved and copied one folder below it.
rm -rf "$work"
mkdir -p "$work/in"
cp -R "$stages" "$work/in/stages"
libs=""
for lib in $EQCHECK_LIBS; do
  libs="$libs${libs:+, }'$(realpath -e "$lib")'"
done
rtl=""
for file in $EQCHECK_RTL; do
  rtl="$rtl $(realpath -e "$file")"
done

# REFERENCE
# Design defines and black boxes (hardened blocks, compared at their pins)
# are optional and empty for a flat part.
removed=""
for port in $EQCHECK_REMOVED_PORTS; do
  removed="$removed --remove-port $port"
done
for define in ${EQCHECK_DEFINES:-}; do
  removed="$removed -D $define"
done
for box in ${EQCHECK_BLACKBOXES:-}; do
  removed="$removed --blackbox $box"
done
# shellcheck disable=SC2086
$GATESYN ref --top "$EQCHECK_TOP" $(for lib in $EQCHECK_LIBS; do printf ' --lib %s' "$(realpath -e "$lib")"; done) \
  $removed --findings "$work/in/ref.findings" -o "$work/in/ref.v" $rtl > "$work/ref.log" 2>&1 || {
  tail -20 "$work/ref.log"
  echo "eqcheck.sh: the reference could not be written"
  exit 1
}

# NETLIST
# Scan outputs are driven by the chains in the netlist and tied low in the
# RTL, so they are compared in neither design.
ports=""
for port in $EQCHECK_REMOVED_PORTS; do
  ports="$ports --port $port"
done
# shellcheck disable=SC2086
python3 "$tools/strip_ports.py" --top "$EQCHECK_TOP" $ports "$netlist" "$work/in/net.v"

# JOB
# An x in the reference may take any value where the reference itself has
# x, undriven or full_case findings. Otherwise the netlist must match it.
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case)\b' "$work/in/ref.findings"; then
  golden_x=dont_care
fi
clocks=""
for clock in $EQCHECK_CLOCKS; do
  clocks="$clocks${clocks:+, }'$clock'"
done
constants=""
for pair in $EQCHECK_CONSTANTS; do
  constants="$constants${constants:+, }${pair%%:*}: ${pair#*:}"
done
sed -e "s|@TOP@|$EQCHECK_TOP|g" -e "s|@LIBS@|$libs|" -e "s|@CLOCKS@|$clocks|" \
  -e "s|@CONSTANTS@|$constants|" -e "s|@BUDGET@|$EQCHECK_BUDGET_S|" -e "s|@THREADS@|$EQCHECK_THREADS|" \
  -e "s|@GOLDEN_X@|$golden_x|" "$tools/eqcheck_job.yaml" > "$work/job.yaml"

# PROOF
# Only exit 0 is a proof. 1 is a difference, and 2 (no answer) can hide one.
cd "$work"
status=0
$EQCHECK --config job.yaml > eqcheck.log 2>&1 || status=$?
tail -15 eqcheck.log
case $status in
  0) echo "eqcheck.sh: $netlist is equivalent to the RTL" ;;
  1) echo "eqcheck.sh: not equivalent (exit 1), see $work/eqcheck.log" ;;
  2) echo "eqcheck.sh: no answer (exit 2), taken as a failure" ;;
  *) echo "eqcheck.sh: the check did not run (exit $status)" ;;
esac
exit $status
