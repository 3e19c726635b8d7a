#!/bin/sh
# run.sh WORK CANDIDATE STAGES THREADS WALL_S HELD REMOVED LIBERTY... -- RTL...
set -eu

# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real
# folder with its inputs copied one folder below.
mkdir -p "$1"
work=$(realpath "$1")
candidate=$(realpath "$2")
stages=$(realpath "$3")
threads=$4
wall=$5
held=$6
removed=$7
shift 7

libs=""
while [ "$1" != "--" ]; do
  libs="$libs $(realpath "$1")"
  shift
done
shift

# INPUTS
rm -rf "$work/in"
mkdir -p "$work/in"
cp -r "$stages" "$work/in/stages"

remove_options=""
for port in $removed; do
  remove_options="$remove_options --remove-port $port"
done
lib_options=""
liberty=""
for lib in $libs; do
  lib_options="$lib_options --lib $lib"
  liberty="$liberty${liberty:+, }'$lib'"
done

gatesyn ref --top zel $lib_options $remove_options --findings "$work/in/findings.txt" \
  -o "$work/in/zel_ref.v" "$@"

if [ -n "$removed" ]; then
  python3 "$(dirname "$0")/strip_ports.py" "$candidate" "$work/in/candidate.v" $removed
else
  cp "$candidate" "$work/in/candidate.v"
fi

# An x that the RTL leaves open may take any value in the netlist.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$work/in/findings.txt"; then
  golden_x=dont_care
fi

# JOB
sed -e "s|@LIBERTY@|[$liberty]|" \
    -e "s|@GOLDEN_X@|$golden_x|" \
    -e "s|@CONSTANTS@|$held|" \
    -e "s|@THREADS@|$threads|" \
    -e "s|@WALL@|$wall|" \
    "$(dirname "$0")/job.yaml" > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml
