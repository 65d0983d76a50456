read_db $::env(SLS_CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# one read capture register of u_lit_bank0, moved 200 um away from its pin
foreach inst [$block getInsts] {
    if {![string match u_lit_bank0* [string map {\\ ""} [$inst getName]]]} {
        continue
    }
    set net [[$inst findITerm "A_DOUT\[0\]"] getNet]
    foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
            set register [$load getInst]
            lassign [$register getLocation] x y
            $register setLocation $x [expr {$y - 200 * $dbu}]
        }
    }
}

write_db $::env(SLS_BAD_ODB)
