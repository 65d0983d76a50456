yosys -import

set register [lindex $argv 0]
set kit [lindex $argv 1]
set files [lrange $argv 2 end]

source [file join [file dirname [info script]] selection.tcl]

# kit cells stay black boxes
read_liberty -lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_typ_1p20V_25C.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_typ_1p20V_25C.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib \
    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

read_slang --top sls_engine {*}$files
hierarchy -check -top sls_engine
procs
flatten
memory_map
chformal -remove
opt_clean

# the register under test is cleared by the core reset
set flop [one "register" t:\$aldff w:$register %ci1 %i]
select -assert-count 1 c:$flop r:ALOAD_POLARITY=0 %i
set reset [one "reset net" c:$flop %x:+\[ALOAD\] c:$flop %d]
tee -q sat -prove $reset core_reset_n -ignore_unknown_cells -verify
select -assert-none t:\$dlatch* t:\$adlatch* t:\$sr t:\$dffsr* t:\$*mem*

# every flip-flop is clocked by a clock port or a clock gate
select -assert-none t:\$dff t:\$aldff %u %x:+\[CLK\] t:\$dff t:\$aldff %u %d \
    w:clk_core w:hclk %u t:sg13g2_slgcp_1 %x:+\[GCLK\] t:sg13g2_slgcp_1 %d %u %d

# The mutant meets the design at the first edge of its own clock inside the
# reset, which a gated clock need not give, so only a free register can pass.
set free [llength [names c:$flop %x:+\[CLK\] c:$flop %d w:clk_core w:hclk %u %i]]

# the core reset is held asserted
set driver [one "reset driver" t:* w:$reset %ci1 %i]
delete c:$driver
connect -set $reset 1'0
opt_clean
select -assert-none c:$flop %x:+\[ALOAD\] c:$flop %d

# undefined values become inputs that both copies share
setundef -undriven -expose
setundef -anyseq
autoname t:\$anyseq %co1 t:\$anyseq %d
expose -input t:\$anyseq %co1 t:\$anyseq %d
opt_clean
select -assert-none t:\$anyseq

# Every register reads as its reset value while its reset is asserted, and
# loads it at the next edge.
async2sync
dffunmap

# Register outputs take the names of their registers, because autoname
# would now name many of them after their gated clocks.
yosys cd sls_engine
foreach flop [names t:\$dff] {
    set output [names c:$flop %x:+\[Q\] c:$flop %d]
    if {[regexp {^\$driver\$(.+)$} $flop -> name] && [llength $output] == 1
            && [string index [lindex $output 0] 0] eq "\$"} {
        yosys rename [lindex $output 0] $name.stored
    }
}
yosys cd ..
autoname t:\$dff %co1:+\[Q\] t:\$dff %d

set visible [one "reset-value select" t:\$mux w:$register %ci1 %i]
set stored [one "stored value" t:\$dff c:$visible %ci1:+\[B\] %ci1 %i]
set next [one "next-state select" t:\$mux c:$stored %ci1:+\[D\] %ci1 %i]

# the mutant register keeps its value and loads its D input also in reset
copy sls_engine mutant
renames sls_engine design
yosys cd mutant
connect -port $visible S 1'1
connect -port $next S 1'1
yosys cd ..

# Flip-flops and kit cells become ports, so ports, register next states,
# clock pins and every macro and clock-gate input pin are compared.
# Elements of one array can load on different gated clocks, and expose
# turns a register into ports only where one clock drives its whole wire,
# so register outputs are first split at their drivers.
splitnets -driver t:\$dff %co1:+\[Q\] t:\$dff %d
expose -dff -evert-dff -evert
opt_clean
select -assert-none t:\$dff
miter -equiv -flatten -make_outputs -make_outcmp design mutant miter
hierarchy -top miter
opt -full

proc kind {point} {
    if {[regexp {\.d$} $point]} {
        return next
    }
    if {[regexp {\.c$} $point]} {
        return clock
    }
    if {[regexp {\.u_(macro|cell)\.} $point]} {
        return pin
    }
    return port
}

proc describe {point} {
    regsub {(_\$mux_Y_B|\.stored)?\.[dc]$} $point {} register
    switch [kind $point] {
        next {return "next state of $register"}
        clock {return "clock of $register"}
        pin {return "pin $point"}
        port {return "port $point"}
    }
}

set compared [names miter/o:cmp_*]
foreach kind {port next clock pin} {
    set count($kind) 0
}
foreach point $compared {
    incr count([kind [string range $point 4 end]])
}
puts "PROOF compared: $count(port) output ports, $count(next) register next states,\
    $count(clock) register clocks, $count(pin) macro and clock-gate pins"
foreach kind {port next clock pin} {
    if {$count($kind) == 0} {
        puts "PROOF ERROR $register: the miter compares no point of kind $kind"
        exit 2
    }
}

set open [names miter/o:cmp_* %ci1 t:* %i %co1 o:cmp_* %i]
puts "PROOF $register: [llength $open] of [llength $compared] compared points depend on it"

set shown {}
foreach point $open {
    set name [string range $point 4 end]
    lappend shown -show gold_$name -show gate_$name
}
set result [tee -q -s result.string sat -prove trigger 0 {*}$shown miter]

if {[string match "*no model found: SUCCESS!*" $result]} {
    if {!$free} {
        puts "PROOF ERROR $register: its clock is gated, so the reset need not hold an edge of it"
        exit 2
    }
    puts "PROOF PASS $register: mutant and design agree on every compared point while the core reset is asserted"
    exit 0
}
if {![string match "*model found: FAIL!*" $result]} {
    puts "PROOF ERROR $register: the solver gave no verdict"
    exit 2
}

foreach line [split $result "\n"] {
    if {[regexp {^\s+\\(gold|gate)_(\S+)\s+\S+\s+(\S+)\s+\S+$} $line -> side name value]} {
        set value_of($side,$name) $value
    }
}
foreach point $open {
    set name [string range $point 4 end]
    if {$value_of(gold,$name) ne $value_of(gate,$name)} {
        puts "PROOF FAIL $register: [describe $name] is $value_of(gold,$name) in the design and $value_of(gate,$name) in the mutant (hex)"
    }
}
exit 1
