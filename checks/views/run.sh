#!/bin/bash
set -u
handoff=${1:-build/handoff}
out=${2:-build/checks/views}
signoff=${3:-build/signoff/handoff}
here=$(dirname "$0")
top=luverne_dof
kit=build/kit
threads=${CHECK_THREADS:-4}
limit=${CHECK_TIMEOUT:-900}
sdc_modes=${CHECK_SDC_MODES:-func shift}
sdc_corners=${CHECK_SDC_CORNERS:-ss tt ff}
rm -rf "$out"
mkdir -p "$out"
export CHECK_TOP=$top CHECK_DIR=$out CHECK_PORTS=$out/ports.txt
fail() { echo "views check: FAIL: $*"; exit 1; }

# hand-off files
files="$top.gds $top.def $top.lef $top.v $top.pins power.rst"
for corner in ss tt ff; do
    files="$files ${top}_$corner.lib ${top}_$corner.spef ${top}_func_$corner.sdc ${top}_shift_$corner.sdc"
done
for file in $files; do
    [ -s "$handoff/$file" ] || fail "$handoff/$file is missing or empty"
done
echo "hand-off: $(echo $files | wc -w) files in $handoff"

# Each corner's SPEF must be the sign-off run's own extraction, which the timing sessions below read.
for corner in ss tt ff; do
    spef=$handoff/${top}_$corner.spef
    source=$signoff/parasitics/$(echo "$corner" | tr a-z A-Z).spef
    [ -s "$source" ] || fail "$source is missing or empty"
    cmp -s "$spef" "$source" || fail "$spef is not the sign-off run's $source"
    program=$(head -n 12 "$spef" | sed -n 's/^\*PROGRAM "\(.*\)"$/\1/p')
    written=$(head -n 12 "$spef" | sed -n 's/^\*DATE "\(.*\)"$/\1/p')
    echo "$corner: the timing sessions read $spef, the same file as $source (written by $program, $written)"
done

# top's ports
CHECK_NETLIST=$handoff/$top.v sta -no_init -no_splash -threads $threads -exit "$here/ports.tcl" >"$out/ports.log" 2>&1 \
    || fail "ports: $(tail -n 2 "$out/ports.log")"
grep "^ports of" "$out/ports.log" || fail "ports: no count in $out/ports.log"

# each corner's Liberty
for corner in ss tt ff; do
    lib=$handoff/${top}_$corner.lib
    CHECK_CORNER=$corner CHECK_LIB=$lib sta -no_init -no_splash -threads $threads -exit "$here/lib.tcl" >"$out/lib_$corner.log" 2>&1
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
CHECK_TECH_LEF=$kit/asap7_tech_1x_201209.lef CHECK_LEF=$handoff/$top.lef CHECK_DEF=$handoff/$top.def \
    openroad -no_splash -threads $threads -exit "$here/lef.tcl" >"$out/lef.log" 2>&1
status=$?
grep "^abstract: " "$out/lef.log"
[ $status -eq 0 ] && grep -q "signal pins" "$out/lef.log" || fail "abstract: $(grep -E '^Error' "$out/lef.log" | tail -n 2)"

# hand-off constraints against those that sign-off reads
# The kit's clock gate passes no rising edge in OpenSTA once its SE pin is held at 1, which leaves every gated
# register untimed in shift mode. The sessions read a copy of the sequential Liberty without that arc's condition,
# so that those registers are timed in both modes.
condition='when : "(ENA) + (!ENA \* SE)";'
session() {
    local kind=$1 mode=$2 corner=$3 sdc=$4
    CHECK_KIND=$kind CHECK_SDC=$sdc CHECK_OUTPUT=$out/${kind}_${mode}_$corner CHECK_NETLIST=$handoff/$top.v \
        CHECK_SPEF=$handoff/${top}_$corner.spef CHECK_LIBS="$libs" \
        timeout "$limit" sta -no_init -no_splash -threads $threads -exit "$here/sdc.tcl" \
        >"$out/${kind}_${mode}_$corner.log" 2>&1
    echo $? >"$out/${kind}_${mode}_$corner.status"
}
for corner in $sdc_corners; do
    upper=$(echo "$corner" | tr a-z A-Z)
    mkdir -p "$out/liberty_$corner"
    libs=""
    for lib in "$kit"/asap7sc7p5t_*_${upper}_nldm_*.lib; do
        [ -f "$lib" ] || fail "no $upper Liberty in $kit"
        case $lib in
        *_SEQ_*)
            grep -q "$condition" "$lib" || fail "$lib has no clock gate with the expected arc condition"
            sed "/$condition/d" "$lib" >"$out/liberty_$corner/$(basename "$lib")"
            libs="$libs $out/liberty_$corner/$(basename "$lib")" ;;
        *)
            libs="$libs $lib" ;;
        esac
    done
    # The SRAM's Liberty is in ns, so it comes last, after the library that sets the units.
    libs="$libs $kit/fakeram_256x64.lib"
    for mode in $sdc_modes; do
        session handoff "$mode" "$corner" "$handoff/${top}_${mode}_$corner.sdc" &
        session constraints "$mode" "$corner" "constraints/${top}_$mode.sdc" &
    done
    wait
    for mode in $sdc_modes; do
        for kind in handoff constraints; do
            name=${kind}_${mode}_$corner
            [ "$(cat "$out/$name.status")" = 0 ] \
                || fail "$mode $corner: $kind session: $(grep -E '^Error' "$out/$name.log" | tail -n 1)"
        done
        result=$(tclsh "$here/budgets.tcl" "$out" "$mode" "$corner" "$out/ports.txt")
        status=$?
        echo "$result"
        [ $status -eq 0 ] || fail "$(echo "$result" | tail -n 1)"
    done
done

echo "views check: PASS"
