# Split of the withdrawn AND-OR and OR-AND cells into allowed cells

# Cells a split may use, by kind and output polarity. A cell takes its inputs as one term
# (one), as a term each (each), or as one term for each pin letter (letters).
set split_cells {
    AO,0 {AND2x2 one AND3x1 one AND4x1 one OR2x2 each OR3x1 each OR4x1 each
          AO21x1 letters AO22x1 letters AO31x2 letters AO211x2 letters}
    AO,1 {NAND2x1 one NAND3x1 one NOR2x1 each NOR3x1 each INVx1 each
          AOI21x1 letters AOI22x1 letters AOI211x1 letters}
    OA,0 {OR2x2 one OR3x1 one OR4x1 one AND2x2 each AND3x1 each AND4x1 each
          OA21x2 letters OA22x2 letters OA31x2 letters OA211x2 letters}
    OA,1 {NOR2x1 one NOR3x1 one NAND2x1 each NAND3x1 each INVx1 each
          OAI21x1 letters OAI22x1 letters}
}

# A path with less setup slack than this through a split cell keeps its most critical term
# on the output cell, at the price of area.
set split_critical_slack 50.0

# After every cell is split, a split whose worst input has less setup slack than this on the
# unrouted splits is built again as critical: the frozen slack does not tell how many splits a
# path will take.
set split_resplit_slack 60.0

proc input_pins {master} {
    set pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
            lappend pins [$mterm getName]
        }
    }
    return [lsort $pins]
}

proc pin_terms {pins grouping} {
    if {$grouping eq "one"} {
        return [list $pins]
    }
    if {$grouping eq "each"} {
        return [lmap pin $pins {list $pin}]
    }
    set terms {}
    foreach pin $pins {
        dict lappend terms [string index $pin 0] $pin
    }
    return [dict values $terms]
}

proc shape_of {terms} {
    return [join [lsort -integer -decreasing [lmap term $terms {llength $term}]] ,]
}

# Shape -> {master area pin-terms} for one kind, polarity and flavour
proc split_patterns {kind invert flavour} {
    global split_cells split_pattern_cache
    set key $kind,$invert,$flavour
    if {[info exists split_pattern_cache($key)]} {
        return $split_pattern_cache($key)
    }
    set patterns {}
    foreach {stem grouping} [dict get $split_cells $kind,$invert] {
        set master [[ord::get_db] findMaster ${stem}_ASAP7_75t_$flavour]
        if {$master eq "NULL" || [get_lib_cells -quiet */${stem}_ASAP7_75t_$flavour] eq ""} {
            error "eco: split cell ${stem}_ASAP7_75t_$flavour is missing from the LEF or the Liberty"
        }
        set terms [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} \
                       [pin_terms [input_pins $master] $grouping]]
        set area [expr {[$master getWidth] * [$master getHeight]}]
        dict set patterns [shape_of $terms] [list $master $area $terms]
    }
    set split_pattern_cache($key) $patterns
    return $patterns
}

# Trees of cells for terms of sources ({in INDEX} or {node NODE}). A node is
# {master area {pin source ...}}.
proc plan_split {terms kind invert flavour} {
    set patterns [split_patterns $kind $invert $flavour]
    set shape [shape_of $terms]
    if {[dict exists $patterns $shape]} {
        lassign [dict get $patterns $shape] master area pin_terms
        set ordered [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $terms]
        set pins {}
        foreach term $ordered group $pin_terms {
            foreach source $term pin $group {
                lappend pins $pin $source
            }
        }
        return [list [list $master $area $pins]]
    }

    # One subset of the terms goes to an inner cell, whose output is a term of the rest.
    set plans {}
    set count [llength $terms]
    for {set mask 1} {$mask < (1 << $count) - 1} {incr mask} {
        set inner {}
        set rest {}
        for {set index 0} {$index < $count} {incr index} {
            if {$mask & (1 << $index)} {
                lappend inner [lindex $terms $index]
            } else {
                lappend rest [lindex $terms $index]
            }
        }
        if {[llength $inner] == 1 && [llength [lindex $inner 0]] == 1} continue
        foreach inner_node [plan_split $inner $kind 0 $flavour] {
            lappend rest [list [list node $inner_node]]
            foreach node [plan_split $rest $kind $invert $flavour] {
                lappend plans $node
            }
            set rest [lrange $rest 0 end-1]
        }
    }
    return $plans
}

proc node_cost {node} {
    lassign $node master area pins
    set cells 1
    foreach {pin source} $pins {
        if {[lindex $source 0] eq "node"} {
            lassign [node_cost [lindex $source 1]] inner_cells inner_area
            incr cells $inner_cells
            set area [expr {$area + $inner_area}]
        }
    }
    return [list $cells $area]
}

proc build_node {node name output inputs x y orient} {
    global split_count split_built
    set block [ord::get_db_block]
    lassign $node master area pins
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict lappend split_built insts $name
    [$inst findITerm Y] connect $output
    foreach {pin source} $pins {
        lassign $source kind value
        if {$kind eq "in"} {
            set net [lindex $inputs $value]
        } else {
            incr split_count
            set net [odb::dbNet_create $block eco_split_net_$split_count]
            dict lappend split_built nets [$net getName]
            build_node $value eco_split_$split_count $net $inputs $x $y $orient
        }
        [$inst findITerm $pin] connect $net
    }
}

# Terms of an instance by pin letter, the most critical one last, with the flag that a path
# through it is critical. Read for every instance before the first edit, since each edit
# makes the timer update.
proc critical_terms {inst} {
    global split_critical_slack
    set name [$inst getName]
    set terms {}
    foreach term [pin_terms [input_pins [$inst getMaster]] letters] {
        set worst Inf
        foreach pin $term {
            set slack [get_property [get_pins $name/$pin] slack_max]
            if {[string is double -strict $slack] && $slack < $worst} {
                set worst $slack
            }
        }
        lappend terms [list $worst $term]
    }
    set terms [lsort -real -decreasing -index 0 $terms]
    return [list [expr {[lindex $terms end 0] < $split_critical_slack}] [lmap term $terms {lindex $term 1}]]
}

# Replaces one instance by its split; returns {"old -> new cells" added fits}, where fits
# tells that the output cell lies within the old cell's sites.
proc split_complex {inst critical terms} {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![regexp {^(AO|OA)(I?)\d+x[0-9p]+_ASAP7_75t_(\w+)$} $master -> kind inverting flavour]} {
        error "eco: no split for $master ($name)"
    }

    set inputs {}
    set abstract {}
    foreach term $terms {
        set sources {}
        foreach pin $term {
            lappend sources [list in [llength $inputs]]
            lappend inputs [[$inst findITerm $pin] getNet]
        }
        lappend abstract $sources
    }
    set group [dict create master $master kind $kind invert [expr {$inverting eq "I"}] flavour $flavour \
                   output [[$inst findITerm Y] getNet] inputs $inputs width [[$inst getMaster] getWidth] \
                   location [$inst getLocation] orient [$inst getOrient]]
    odb::dbInst_destroy $inst
    return [build_split $name $group $abstract $critical]
}

# Builds the split of a group's cell from its terms, the most critical one last, and records
# the cells and nets it made in split_groups.
proc build_split {name group abstract critical} {
    global split_groups split_built split_plan_cache
    foreach key {master kind invert flavour output inputs width location orient} {
        set $key [dict get $group $key]
    }
    set critical_sources [lindex $abstract end]

    # Fewest cells, then least area; on a critical path the critical term on the output cell
    # Plans name their inputs by index, so the key is the terms themselves: a second pass
    # orders one cell's terms anew.
    set key [list $kind $invert $flavour $abstract]
    if {![info exists split_plan_cache($key)]} {
        set split_plan_cache($key) [plan_split $abstract $kind $invert $flavour]
    }
    set best ""
    foreach node $split_plan_cache($key) {
        lassign [node_cost $node] cells area
        set direct [lmap {pin source} [lindex $node 2] {set source}]
        set late 0
        if {$critical} {
            foreach source $critical_sources {
                if {$source ni $direct} {
                    set late 1
                }
            }
        }
        set score [list $late $cells $area]
        if {$best eq "" || [score_below $score $best_score]} {
            set best $node
            set best_score $score
        }
    }
    if {$best eq ""} {
        error "eco: no split of $master into the allowed cells"
    }

    set split_built {}
    build_node $best $name $output $inputs {*}$location $orient
    dict set group insts [dict get $split_built insts]
    dict set group nets [expr {[dict exists $split_built nets] ? [dict get $split_built nets] : {}}]
    dict set group abstract $abstract
    dict set split_groups $name $group
    set fits [expr {[[lindex $best 0] getWidth] <= $width}]

    set names {}
    set stack [list $best]
    while {[llength $stack]} {
        set node [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        lappend names [regsub {_ASAP7_75t_\w+$} [[lindex $node 0] getName] ""]
        foreach {pin source} [lindex $node 2] {
            if {[lindex $source 0] eq "node"} {
                lappend stack [lindex $source 1]
            }
        }
    }
    return [list "$master -> [join $names { + }]" [expr {[llength $names] - 1}] $fits]
}

# Second pass, on the timing of the splits themselves: each split whose worst input pin has
# less setup slack than the limit is built again as critical, its terms ordered by the slack
# now read at their pins. Returns {name {old-change new-change added-change fits} ...}.
proc resplit_critical {limit} {
    global split_groups
    # Slacks first, for every group, since each edit makes the timer update
    set chosen {}
    dict for {name group} $split_groups {
        set inputs [dict get $group inputs]
        set slack_of {}
        foreach inst_name [dict get $group insts] {
            set inst [[ord::get_db_block] findInst $inst_name]
            foreach iterm [$inst getITerms] {
                if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
                set index [lsearch -exact $inputs [$iterm getNet]]
                if {$index < 0} continue
                set slack [get_property [get_pins $inst_name/[[$iterm getMTerm] getName]] slack_max]
                if {[string is double -strict $slack]
                        && (![dict exists $slack_of $index] || $slack < [dict get $slack_of $index])} {
                    dict set slack_of $index $slack
                }
            }
        }
        set terms {}
        foreach term [dict get $group abstract] {
            set worst Inf
            foreach source $term {
                set index [lindex $source 1]
                if {[dict exists $slack_of $index] && [dict get $slack_of $index] < $worst} {
                    set worst [dict get $slack_of $index]
                }
            }
            lappend terms [list $worst $term]
        }
        set terms [lsort -real -decreasing -index 0 $terms]
        if {[lindex $terms end 0] < $limit} {
            dict set chosen $name [lmap term $terms {lindex $term 1}]
        }
    }

    set changes {}
    dict for {name abstract} $chosen {
        set group [dict get $split_groups $name]
        set old [llength [dict get $group insts]]
        foreach inst_name [dict get $group insts] {
            odb::dbInst_destroy [[ord::get_db_block] findInst $inst_name]
        }
        foreach net_name [dict get $group nets] {
            odb::dbNet_destroy [[ord::get_db_block] findNet $net_name]
        }
        lassign [build_split $name $group $abstract 1] change count fits
        dict set changes $name [list $change [expr {$count + 1 - $old}] $fits]
    }
    return $changes
}

proc score_below {a b} {
    foreach x $a y $b {
        if {$x < $y} {
            return 1
        }
        if {$x > $y} {
            return 0
        }
    }
    return 0
}
