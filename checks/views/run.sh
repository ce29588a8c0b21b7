#!/bin/bash
set -u
views=${1:-build/pnr/views}
out=${2:-build/checks/views}
here=$(dirname "$0")
top=luverne_dof
rm -rf "$out"
mkdir -p "$out"
export CHECK_TOP=$top CHECK_DIR=$out CHECK_PORTS=$out/ports.txt
fail() { echo "views check: FAIL: $*"; exit 1; }

# top's ports
CHECK_NETLIST=build/pnr/final/$top.v sta -no_init -no_splash -threads 4 -exit "$here/ports.tcl" >"$out/ports.log" 2>&1 \
    || fail "ports: $(tail -n 2 "$out/ports.log")"
grep "^ports of" "$out/ports.log" || fail "ports: no count in $out/ports.log"

# each corner's Liberty
for corner in ss tt ff; do
    lib=$views/${top}_$corner.lib
    [ -f "$lib" ] || fail "$lib is missing"
    CHECK_CORNER=$corner CHECK_LIB=$lib sta -no_init -no_splash -threads 4 -exit "$here/lib.tcl" >"$out/lib_$corner.log" 2>&1
    status=$?
    grep -E "^$corner: " "$out/lib_$corner.log"
    [ $status -eq 0 ] && [ -f "$out/figures_$corner.txt" ] || fail "$corner: $(grep -E '^Error' "$out/lib_$corner.log" | tail -n 2)"
done

# The fast view's figures must be the shortest and the slow view's the longest, or the corners are mixed.
tclsh <<TCL || fail "corners"
foreach corner {ss tt ff} {
    set stream [open $out/figures_\$corner.txt]
    set figures(\$corner) [read \$stream]
    close \$stream
}
set bad 0
foreach name {clock_to_output_max clock_to_output_min minimum_period} {
    set ss [dict get \$figures(ss) \$name]
    set tt [dict get \$figures(tt) \$name]
    set ff [dict get \$figures(ff) \$name]
    puts [format "%-20s ss %8.2f  tt %8.2f  ff %8.2f  ff/ss %.3f" \$name \$ss \$tt \$ff [expr {\$ff / \$ss}]]
    if {!(\$ff < \$tt && \$tt < \$ss)} {
        puts "\$name is not shortest at ff and longest at ss, so the corners are mixed"
        set bad 1
    }
}
exit \$bad
TCL

# abstract
lef=$views/$top.lef
[ -f "$lef" ] || fail "$lef is missing"
CHECK_TECH_LEF=build/kit/asap7_tech_1x_201209.lef CHECK_LEF=$lef CHECK_DEF=build/pnr/final/$top.def \
    openroad -no_splash -threads 4 -exit "$here/lef.tcl" >"$out/lef.log" 2>&1
status=$?
grep "^abstract: " "$out/lef.log"
[ $status -eq 0 ] && grep -q "signal pins" "$out/lef.log" || fail "abstract: $(grep -E '^Error' "$out/lef.log" | tail -n 2)"

echo "views check: PASS"
