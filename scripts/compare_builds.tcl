# ============================================================================
# compare_builds.tcl : content of one stage database as text
# ============================================================================

read_db $::env(COMPARE_DB)
set out $::env(COMPARE_OUT)
set block [ord::get_db_block]

# Placement, routing and guides
write_def $out.def
write_guides $out.guide

# Preferred access points of every pin by geometry. The route stage's
# incremental pin access numbers new instance classes in an order that
# differs between runs, so ids and class indices are left out.
proc access_text {ap} {
    set mpin [$ap getMPin]
    set term [$mpin getMTerm]
    set dirs ""
    foreach dir {EAST SOUTH WEST NORTH UP DOWN} {
        append dirs [$ap hasAccess $dir]
    }
    return "[$term getName] [join [$ap getPoint]] [[$ap getLayer] getName] $dirs"
}

set channel [open $out.access w]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    set points {}
    foreach iterm [$inst getITerms] {
        foreach ap [$iterm getPrefAccessPoints] {
            lappend points "\[[access_text $ap]\]"
        }
    }
    puts $channel "[$inst getName] [join $points]"
}
close $channel
