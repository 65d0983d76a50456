yosys -import

set kit [lindex $argv 0]
set model [lindex $argv 1]
set variant [lindex $argv 2]
set files [lrange $argv 3 end]

source [file join [file dirname [info script]] selection.tcl]

read_liberty -lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_slang --top sls_search {*}$files
hierarchy -check -top sls_search
procs
flatten
memory_map
chformal -remove
dffunmap
opt_clean

# An enable can be one bit of a wider net, such as a stage of the pick
# pipeline. It is read from the cell, so that no net the checker names is
# split or renamed.
proc enable_of {gate} {
    set listing [tee -q -s result.string dump c:$gate]
    if {![regexp {\n\s*connect \\GATE ([\\$]\S+)( \[(\d+)\])?\n} $listing -> net - bit]} {
        puts "PROOF ERROR: the enable of $gate is not a net or one bit of a net"
        exit 2
    }
    if {$bit ne ""} {
        append net "\[$bit\]"
    }
    return $net
}

# The gated registers load on the rising clock edge while the gate's
# enable is high, so each one becomes a register with that enable on clk.
# scan_en is tied low by the checker, so the test enable plays no part.
# A reset clears a gated register whatever its enable, so the registers
# take their enables before async2sync, which gives the reset priority.
set gates [names t:sg13g2_slgcp_1]
if {[llength $gates] == 0} {
    puts "PROOF ERROR: no clock gate found"
    exit 2
}
select -assert-none t:sg13g2_slgcp_1 %x:+\[CLK\] t:sg13g2_slgcp_1 %d w:clk %d
set converted 0
foreach gate $gates {
    set enable [enable_of $gate]
    select -assert-none c:$gate %x:+\[GCLK\] %x c:$gate %d t:\$dff t:\$adff %u t:\$aldff %u %d w:* %d
    foreach type {dff adff aldff} {
        foreach flop [names c:$gate %x:+\[GCLK\] %x:+\[CLK\] t:\$$type %i] {
            chtype -set \$${type}e c:$flop
            setparam -set EN_POLARITY 1 c:$flop
            connect -port $flop EN $enable
            connect -port $flop CLK clk
            incr converted
        }
    }
    delete c:$gate
}
opt_clean
puts "PROOF model: $converted gated registers behind [llength $gates] clock gates now load on their enables"
select -assert-none t:sg13g2_*

async2sync
dffunmap
opt_clean
select -assert-none t:\$*ff* t:\$dff %d
select -assert-none t:\$dff %x:+\[CLK\] t:\$dff %d w:clk %d

# Registers that hold no list or clause state, and the occurrence words that
# the lanes read, take any value in every cycle.
set cut {
    u_assign.* u_prng.* u_break0.* u_break1.* own_break literal_data0 literal_data1
    u_pick.early_* u_pick.offset* u_pick.sign u_pick.decision u_pick.break_value u_pick.variable
    u_pick.low01 u_pick.pick1 u_pick.score* u_pick.noise* u_pick.route* u_pick.literal_*
    u_pick.held_length u_pick.clause_bank u_pick.index_half u_pick.product_* u_pick.late
    u_init.literal u_init.chosen_word u_init.chosen_sign u_init.chosen_variable
    u_init.count_partial u_init.xor_partial u_init.result_count u_init.result_xor
    u_ctrl.budget u_ctrl.flips u_ctrl.flips_ahead u_ctrl.room u_ctrl.noise
    u_ctrl.pick_cycles* u_ctrl.write_cycles* u_ctrl.write_waiting
    u_init.draw_count u_init.clear_count u_ctrl.unsat_left literal_issued
    g_two.u_lane_true.g_list[0].capture* g_two.u_lane_false.g_list[0].capture*
    g_two.u_lane_true.g_list[0].entry g_two.u_lane_false.g_list[0].entry
    g_two.u_lane_true.g_list[0].next_word g_two.u_lane_false.g_list[0].next_word
}
set flops {}
foreach pattern $cut {
    set found [names c:\$driver\$$pattern]
    if {[llength $found] == 0} {
        puts "PROOF ERROR: no register matches $pattern"
        exit 2
    }
    lappend flops {*}$found
}
foreach flop $flops {
    cutpoint c:$flop
}
opt_clean
puts "PROOF model: [llength $flops] registers cut to free values"

expose w:remove_valid w:remove_position w:insert_valid w:insert_clause w:list_clear \
    w:move_valid w:move_clause w:init_state_write w:init_state_clause w:walk_start \
    w:issue w:head_clause \
    w:pending_valid w:pending_clause w:pending_position \
    w:u_list.slot_data\[0\] w:u_list.slot_data\[1\] w:u_list.merged w:u_list.merge_live w:u_list.merge_slot \
    w:u_list.outstanding w:u_list.written\[0\] w:u_list.written\[1\] \
    w:u_list.wait_live w:u_list.wait_word\[0\] w:u_list.wait_word\[1\] \
    w:u_list.access_live w:u_list.access_slot w:u_list.refill_needed w:u_list.tail_slot \
    w:u_ctrl.state w:u_ctrl.walk_started w:u_pick.stage w:u_init.phase w:u_init.evaluate_clause \
    w:u_init.chosen_valid w:u_init.chosen_clause \
    w:g_two.u_lane_true.a_valid w:g_two.u_lane_true.a_clause \
    w:g_two.u_lane_true.m_valid w:g_two.u_lane_true.m_clause \
    w:g_two.u_lane_false.a_valid w:g_two.u_lane_false.a_clause \
    w:g_two.u_lane_false.m_valid w:g_two.u_lane_false.m_clause \
    w:g_two.u_lane_true.g_list\[0\].running w:g_two.u_lane_false.g_list\[0\].running

# the controls drop the count rule of list F, or lane T's compare of its A stage with a move
set defines {}
if {$variant eq "any_count"} {
    set defines -DANY_COUNT
}
if {$variant eq "no_compare"} {
    connect -set g_two.u_lane_true.a_hit 1'0
    opt_clean
}
read_verilog -sv -formal {*}$defines tests/proofs/lane_false_hit.sv
hierarchy -check -top lane_false_hit_check
procs
flatten
setundef -undriven -anyseq
setundef -anyseq
write_rtlil $model
