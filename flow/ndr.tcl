# Clock non-default rules around global routing

# Take the trunks' rule off and return the nets that had it. Incremental global routing lost
# track of a trunk's doubled usage after repair (GRT-0229, usage 65535 on one edge beside a
# subtap, run spares-1), so the stages route globally without the rule and give it back
# before they write the database or route in detail.
proc take_clock_ndr {} {
    set taken {}
    foreach net [[ord::get_db_block] getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule ne "NULL"} {
            lappend taken [list $net $rule]
            $net setNonDefaultRule NULL
        }
    }
    return $taken
}

proc give_clock_ndr {taken} {
    foreach entry $taken {
        lassign $entry net rule
        $net setNonDefaultRule $rule
    }
}
