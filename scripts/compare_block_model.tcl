lassign $argv tolerance modes corners work

proc figures {file} {
    set found {}
    set source [open $file]
    foreach line [split [string trimright [read $source] \n] \n] {
        lassign [split $line \t] way mode corner group check slack
        dict set found [list $mode $corner $group $check] $slack
    }
    close $source
    return $found
}

set failures 0
set flat {}
set plain {}
set model {}
puts [format "%-6s %-16s %-9s %-6s %9s %9s %9s" mode corner group check flat model difference]
set budget_tolerance 0.001
foreach mode $modes {
    foreach corner $corners {
        foreach way {flat plain model} {
            set file $work/${way}_${mode}_$corner.tsv
            if {![file exists $file]} {
                puts "FAIL $way $mode $corner: no figures in $file"
                incr failures
                continue
            }
            set $way [dict merge [set $way] [figures $file]]
        }
    }
}

# Every group needs a figure each way. The plain budgets must give the flat
# figures again, and the model must lie within the tolerance of them.
dict for {key slack} $flat {
    lassign $key mode corner group check
    set same [expr {[dict exists $plain $key] ? [dict get $plain $key] : "missing"}]
    set other [expr {[dict exists $model $key] ? [dict get $model $key] : "missing"}]
    if {![string is double -strict $slack] || ![string is double -strict $same] || ![string is double -strict $other]} {
        puts "FAIL $mode $corner $group $check: flat $slack, plain $same, model $other"
        incr failures
        continue
    }
    if {abs($same - $slack) > $budget_tolerance} {
        puts "FAIL $mode $corner $group $check: the top's plain budgets give $same ns on the netlist, not $slack ns"
        incr failures
    }
    set difference [expr {$other - $slack}]
    set verdict [expr {abs($difference) <= $tolerance ? "" : "  over the tolerance"}]
    puts [format "%-6s %-16s %-9s %-6s %9.3f %9.3f %+9.3f%s" $mode $corner $group $check $slack $other $difference $verdict]
    if {$verdict ne ""} {
        puts "FAIL $mode $corner $group $check: model $other ns against flat $slack ns, more than $tolerance ns apart"
        incr failures
    }
}
if {![dict size $flat]} {
    puts "FAIL no flat figures"
    incr failures
}

if {$failures} {
    puts "block model: $failures figures missing or over the tolerance of $tolerance ns"
    exit 1
}
puts "block model: every group within $tolerance ns of flat timing"
