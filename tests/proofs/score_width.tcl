yosys -import

set variant [lindex $argv 0]
set kit [lindex $argv 1]
set files [lrange $argv 2 end]

source [file join [file dirname [info script]] selection.tcl]

read_liberty -lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
if {$variant eq "bounded"} {
    lappend files [file join [file dirname [info script]] score_width_bound.sv]
}
read_slang --top sls_pick {*}$files
hierarchy -check -top sls_pick
procs
flatten
chformal -lower
opt_clean
async2sync
dffunmap
opt_clean

# Gated registers load on the rising clock edge while the gate's enable is
# high, so each becomes a register with that enable on clk. scan_en is low in
# functional mode and plays no part.
set gates [names t:sg13g2_slgcp_1]
splitnets -format __ t:sg13g2_slgcp_1 %x:+\[GATE\] t:sg13g2_slgcp_1 %d
select -assert-none t:sg13g2_slgcp_1 %x:+\[CLK\] t:sg13g2_slgcp_1 %d w:clk %d
foreach gate $gates {
    set enable [one "enable of $gate" c:$gate %x:+\[GATE\] c:$gate %d]
    foreach flop [names c:$gate %x:+\[GCLK\] %x:+\[CLK\] t:\$dff %i] {
        chtype -set \$dffe c:$flop
        setparam -set EN_POLARITY 1 c:$flop
        connect -port $flop EN $enable
        connect -port $flop CLK clk
    }
    delete c:$gate
}
opt_clean
select -assert-none t:sg13g2_*
select -assert-none t:\$dff t:\$dffe %u %x:+\[CLK\] t:\$dff t:\$dffe %u %d w:clk %d
puts "PROOF model: [llength $gates] clock gates of sls_pick turned into register enables, [llength [names t:\$assume]] assumptions"

# mutant 3: bit 13 of the score register's output stuck at 0
copy sls_pick mutant
yosys rename sls_pick design
yosys cd mutant
set flop [one "score0 register" t:\$dffe w:score0 %ci1 %i]
add -wire stored 16
connect -port $flop Q stored
connect -set score0\[15:14\] stored\[15:14\]
connect -set score0\[13\] 1'0
connect -set score0\[12:0\] stored\[12:0\]
opt_clean
yosys cd ..

# Every wire of one copy is matched with its namesake, registers and ports
# included. The induction shows that all matched pairs stay equal once they
# have been equal for four cycles, so two copies that start from one state
# never differ. Every input but scan_en is free.
equiv_make -inames design mutant equiv
hierarchy -top equiv
equiv_simple -seq 4
equiv_induct -set-assumes -seq 4
set points [llength [names t:\$equiv]]
set status [tee -q -s result.string equiv_status]
if {![regexp { and 0 are unproven} $status]} {
    foreach line [split $status "\n"] {
        if {[regexp {Unproven \$equiv \S+ (.*)$} $line -> point]} {
            puts "PROOF FAIL u_search.u_pick.score0\[13\] stuck at 0, $variant: $point is not proved equal"
        }
    }
    exit 1
}
puts "PROOF PASS u_search.u_pick.score0\[13\] stuck at 0, $variant: design and mutant agree at all $points compared points"
