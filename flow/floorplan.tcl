# Colyton-CPE floorplan: keep-out, macro rows, halos, pins and placement regions
#
# Outline
# Synthesis of the full RTL (SLOTS = 16) gives 43,360 cells of 685,431 um2, buffers and ties
# aside. The plan allowed 12% for scan, but registers are half of that area, and the scan flops
# of the floorplan measure 835,032 um2 with the ties (7,242 flops, 21.8% more), so the outline is
# sized on that. The eight macros add 921,480 um2 (four tables of 416.64 x 191.34 um, four banks
# of 685.49 x 219.77 um), 1,756,512 um2 in all. At 52% this needs 3,377,908 um2 of core less the
# keep-out. For a die of width W and height W / 1.4, a core inset by 10.08 um (21 sites) and
# 11.34 um (3 rows), and a keep-out of W / 5:
#   (W - 20.16) (W / 1.4 - 22.68) - (W / 5 - 10.08) (W / 5 - 11.34) = 3,377,908 um2
# gives W = 2262.6 um. On the site grid the die is 2265.12 x 1617.84 um (4719 sites by 428 rows,
# 1.400:1), the core 10.08 11.34 2255.04 1606.50, and the keep-out 453.12 um square, which makes
# 51.89% of the core less the keep-out.
#
# Everything below is placed relative to the die and core that the flow was given, so the
# same script serves any outline of the same shape.

# ORFS sources hooks inside a procedure, and these are shared with the procedures below.
global block dbu grid core_x0 core_y0 site_width row_height

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set grid [$tech getManufacturingGrid]

proc dbu {microns} {
    global dbu grid
    return [expr {int(round($microns * $dbu / $grid)) * $grid}]
}

proc um {units} {
    global dbu
    return [expr {double($units) / $dbu}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set site [[lindex [$block getRows] 0] getSite]
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]

# Keep-out
# A square of a fifth of the die width at the northeast corner, on the site grid, for the
# chip's aging monitor. The block's grid stays out of it too, so TopMetal1 is obstructed as well.
set keepout_size [expr {round($die_width / 5.0 / $site_width) * $site_width}]
set keepout_x0 [expr {$die_width - $keepout_size}]
set keepout_y0 [expr {$die_height - $keepout_size}]
set keepout_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
# Cells stop one site short of its west edge, because their NWell and pSD reach 0.24 um past the
# cell outline (run R2c had those shapes inside the keep-out).
odb::dbBlockage_create $block [dbu [expr {$keepout_x0 - $site_width}]] [dbu $keepout_y0] [dbu $die_width] [dbu $die_height]
foreach layer $keepout_layers {
    odb::dbObstruction_create $block [$tech findLayer $layer] \
        [dbu $keepout_x0] [dbu $keepout_y0] [dbu $die_width] [dbu $die_height]
}
puts [format "keep-out %.2f um square at (%.2f, %.2f), obstructions on %s" \
    $keepout_size $keepout_x0 $keepout_y0 [join $keepout_layers " "]]

# Macros
# The SRAMs have every signal pin on one edge. We read which edge from the LEF and orient each
# macro so that its pins face its channel: R0 keeps a bottom-edge pin row at the bottom.
set tables {}
set banks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[regexp {^u_table(\d)/u_sram$} [$inst getName] -> lane]} {
        dict set tables $lane $inst
    } elseif {[regexp {^u_bank(\d)/u_sram$} [$inst getName] -> lane]} {
        dict set banks $lane $inst
    } else {
        error "floorplan: macro [$inst getName] has no place in the plan"
    }
}
if {[dict size $tables] != 4 || [dict size $banks] != 4} {
    error "floorplan: expected four tables and four banks, found [dict size $tables] and [dict size $banks]"
}

proc pin_edge {master} {
    set low 0
    set high 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set box [$mterm getBBox]
        if {[$box yMin] == 0} { incr low } elseif {[$box yMax] == [$master getHeight]} { incr high }
    }
    if {$low > 0 && $high == 0} { return bottom }
    if {$high > 0 && $low == 0} { return top }
    error "floorplan: [$master getName] has signal pins on more than one edge"
}

set table_master [[dict get $tables 0] getMaster]
set bank_master [[dict get $banks 0] getMaster]
foreach master [list $table_master $bank_master] {
    if {[pin_edge $master] eq "bottom"} {
        dict set facing [$master getName] down R0
        dict set facing [$master getName] up MX
    } else {
        dict set facing [$master getName] down MX
        dict set facing [$master getName] up R0
    }
}
set table_width [um [$table_master getWidth]]
set table_height [um [$table_master getHeight]]
set bank_width [um [$bank_master getWidth]]
set bank_height [um [$bank_master getHeight]]
set row_span [expr {max($table_height, $bank_height)}]

# Columns
# The macro block ends one halo and a gap short of the keep-out. What is left to the west is the
# column of the lanes' front ends and the slot table, and what lies east below the keep-out holds
# the merger and the four prefetch buffers. Those take about 418,000 um2 after placement, and the
# gap of 130 um gives their region 654,000 um2 of rows, 64% used, and leaves the west column 46%
# used. A column much fuller than that stalls detailed routing beside the hit pins.
set halo 10.0
set keepout_gap 130.0
set macro_gap 40.0
set bank_x [expr {floor(($keepout_x0 - $keepout_gap - $halo - $bank_width) / $site_width) * $site_width}]
set table_x [expr {floor(($bank_x - $macro_gap - $table_width) / $site_width) * $site_width}]
set west_x1 [expr {$table_x - $halo}]
set east_x0 [expr {$bank_x + $bank_width + $halo}]

# Rows and channels
# Rows 0 and 1 face each other across channel A, rows 2 and 3 across channel B, and rows 1 and 2
# stand back to back. The back edges keep one halo to the core and to each other plus a gap for
# east-west wiring. The channels share the rest of the height equally, since each carries the
# back ends, SRAM interface registers and prefetch buffers of two lanes, and all the east-west
# wiring below Metal5.
set back_gap 20.0
set channel_height [expr {($core_y1 - $core_y0 - 4 * $row_span - 4 * $halo - $back_gap) / 2.0}]
proc on_rows {y} {
    global core_y0 row_height
    return [expr {$core_y0 + round(($y - $core_y0) / $row_height) * $row_height}]
}
set row_y0(0) [on_rows [expr {$core_y0 + $halo}]]
set row_y0(1) [on_rows [expr {$row_y0(0) + $row_span + $channel_height}]]
set row_y0(2) [on_rows [expr {$row_y0(1) + $row_span + 2 * $halo + $back_gap}]]
set row_y0(3) [on_rows [expr {$row_y0(2) + $row_span + $channel_height}]]
set facing_of {0 up 1 down 2 up 3 down}
puts [format "channels %.2f um high, west column %.2f um wide, east column from %.2f um" \
    $channel_height [expr {$west_x1 - $core_x0}] $east_x0]

foreach lane {0 1 2 3} {
    set pins [dict get $facing_of $lane]
    foreach {inst x} [list [dict get $tables $lane] $table_x [dict get $banks $lane] $bank_x] {
        set master [$inst getMaster]
        set height [um [$master getHeight]]
        # Both macros of a row line up on the pin edge.
        set y [expr {$pins eq "up" ? $row_y0($lane) + $row_span - $height : $row_y0($lane)}]
        set orient [dict get $facing [$master getName] $pins]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
        $inst setPlacementStatus FIRM
        puts [format "%-16s %s at (%.2f, %.2f), pins %s" [$inst getName] $orient $x $y $pins]
    }
}

# Macro rows are hard blockages out to one halo on the pin side. Their back edges reach the core
# edge or the other row, so no thin strip of rows is left behind a macro.
set row_x0 [expr {$table_x - $halo}]
set row_x1 [expr {$bank_x + $bank_width + $halo}]
foreach {y0 y1} [list $core_y0 [expr {$row_y0(0) + $row_span + $halo}] \
                     [expr {$row_y0(1) - $halo}] [expr {$row_y0(2) + $row_span + $halo}]] {
    odb::dbBlockage_create $block [dbu $row_x0] [dbu $y0] [dbu $row_x1] [dbu $y1]
}
# The top row's blockage reaches the keep-out, to leave no pocket between them.
odb::dbBlockage_create $block [dbu $row_x0] [dbu [expr {$row_y0(3) - $halo}]] [dbu $keepout_x0] [dbu $core_y1]

# Rows stop at every hard blockage that covers their height, so no followpin rail runs under
# a macro or into the keep-out.
set cuts 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set spans [list [list [$box xMin] [$box xMax]]]
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        set cut [$blockage getBBox]
        if {[$cut yMin] > [$box yMin] || [$cut yMax] < [$box yMax]} continue
        set kept {}
        foreach span $spans {
            lassign $span x0 x1
            if {[$cut xMax] <= $x0 || [$cut xMin] >= $x1} {
                lappend kept $span
                continue
            }
            if {[$cut xMin] > $x0} { lappend kept [list $x0 [$cut xMin]] }
            if {[$cut xMax] < $x1} { lappend kept [list [$cut xMax] $x1] }
        }
        set spans $kept
    }
    if {[llength $spans] == 1 && [lindex $spans 0] eq [list [$box xMin] [$box xMax]]} continue
    set name [$row getName]
    set origin_x [$box xMin]
    set origin_y [$box yMin]
    set orient [$row getOrient]
    set site_units [$site getWidth]
    odb::dbRow_destroy $row
    set piece 0
    foreach span $spans {
        lassign $span x0 x1
        set first [expr {($x0 - $origin_x + $site_units - 1) / $site_units}]
        set sites [expr {($x1 - $origin_x) / $site_units - $first}]
        if {$sites < 20} continue
        odb::dbRow_create $block ${name}_$piece $site [expr {$origin_x + $first * $site_units}] $origin_y \
            $orient HORIZONTAL $sites $site_units
        incr piece
    }
    incr cuts
}
puts "$cuts rows cut at blockages"

# Pins
# The constraints are kept in the database, and the flow places the pins on Metal3 (east and west)
# and Metal4 (south) once the cells have a first placement. Each cluster stream enters in the band of its lane, lane 0 at the south. Hits leave on the
# east edge below the keep-out, ring_clk, resets, ring and test ports sit at the southwest, and
# core_clk sits below the gap between the table and bank columns.
set channel_a_mid [expr {$row_y0(0) + $row_span + $channel_height / 2.0}]
set middle [expr {$row_y0(1) + $row_span + $halo + $back_gap / 2.0}]
set channel_b_mid [expr {$row_y0(2) + $row_span + $channel_height / 2.0}]
set band_edges [list $core_y0 $channel_a_mid $middle $channel_b_mid $core_y1]
foreach lane {0 1 2 3} {
    set names {}
    foreach port [$block getBTerms] {
        if {[regexp "^clu${lane}_" [$port getName]]} { lappend names [$port getName] }
    }
    set low [expr {int([lindex $band_edges $lane]) + 5}]
    set high [expr {int([lindex $band_edges [expr {$lane + 1}]]) - 5}]
    set_io_pin_constraint -pin_names $names -region left:$low-$high
}
set hit_names {}
set south_names {}
foreach port [$block getBTerms] {
    set name [$port getName]
    if {[string match hit_* $name]} {
        lappend hit_names $name
    } elseif {$name eq "core_clk"} {
        continue
    } elseif {[regexp {^(ring_clk|core_rst_n|ring_rst_n|ring_in_|ring_out_|scan_|test_mode)} $name]} {
        lappend south_names $name
    } elseif {![string match clu* $name] && [$port getSigType] ni {POWER GROUND}} {
        error "floorplan: port $name has no side"
    }
}
# The hit pins keep clear of the keep-out's corner, where wires can pass on one side only, and
# stay between the middles of the two channels.
set hit_y0 [expr {$row_y0(0) + $row_span + $channel_height / 2.0}]
set hit_y1 [expr {min($row_y0(2) + $row_span + $channel_height / 2.0, $keepout_y0 - 100.0)}]
set_io_pin_constraint -pin_names $hit_names -region right:[expr {int($hit_y0)}]-[expr {int($hit_y1)}]
set_io_pin_constraint -pin_names $south_names -region bottom:[expr {int($core_x0) + 5}]-[expr {int($west_x1)}]

# core_clk enters below the gap between the table and bank columns, on a Metal4 track. From
# there the clock trunk reaches both channels, the west column and the merger over the shortest
# distance (see the clock trunk in the clock tree stage).
set clock_layer [$tech findLayer Metal4]
set clock_grid [$block findTrackGrid $clock_layer]
set gap_x [expr {$table_x + $table_width + $macro_gap / 2.0}]
set clock_x $gap_x
set clock_distance 1e9
foreach track [$clock_grid getGridX] {
    if {abs([um $track] - $gap_x) < $clock_distance} {
        set clock_distance [expr {abs([um $track] - $gap_x)}]
        set clock_x [um $track]
    }
}
place_pin -pin_name core_clk -layer Metal4 -location [list $clock_x 0.36] -pin_size {0.2 0.72}
puts [format "core_clk pin at x %.2f on Metal4" $clock_x]

# Placement regions
# The back end and the SRAM interface registers of each lane go into the half of the channel
# beside the lane's table and bank pins, lanes 0 and 2 in the lower half, next to the upward pins.
# Regions are inclusive, so repair buffers and other cells may still use the space. Each region is
# one box on the row and site grid, because the detailed placer fails (DPL-0017) on a region of
# several boxes, which the global placer spreads over their bounding box. A cell joins the first
# region that matches it.
proc add_region {name box patterns} {
    global block core_x0 core_y0 site_width row_height
    lassign $box x0 y0 x1 y1
    set x0 [expr {$core_x0 + ceil(($x0 - $core_x0) / $site_width) * $site_width}]
    set x1 [expr {$core_x0 + floor(($x1 - $core_x0) / $site_width) * $site_width}]
    set y0 [expr {$core_y0 + ceil(($y0 - $core_y0) / $row_height - 1e-6) * $row_height}]
    set y1 [expr {$core_y0 + floor(($y1 - $core_y0) / $row_height + 1e-6) * $row_height}]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst getGroup] ne "NULL"} continue
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                $group addInst $inst
                incr count
                break
            }
        }
    }
    if {$count == 0} { error "floorplan: region $name matches no cell" }
    puts [format "region %-9s %6d cells in (%.2f %.2f %.2f %.2f)" $name $count $x0 $y0 $x1 $y1]
}

# Bank read registers
# A bank's read data reaches its capture registers 0.8 ns before the next SRAM clock at the slow
# corner, which leaves about 0.15 ns for their wire, but the prefetch buffers in the east column
# pull them away from the pins. Each bank's capture and retiming registers therefore get the whole
# rows within four row heights of the bank's pin edge, and the lane's region starts behind them.
set strip_depth [expr {4 * $row_height}]
foreach lane {0 1 2 3} {
    if {[dict get $facing_of $lane] eq "up"} {
        set edge [expr {$row_y0($lane) + $row_span + $halo}]
        set strip [list $bank_x $edge [expr {$bank_x + $bank_width}] [expr {$edge + $strip_depth}]]
    } else {
        set edge [expr {$row_y0($lane) - $halo}]
        set strip [list $bank_x [expr {$edge - $strip_depth}] [expr {$bank_x + $bank_width}] $edge]
    }
    add_region capture$lane $strip [list u_bank$lane/read_capture* u_bank$lane/read_data*]
}

foreach {lower upper} {0 1 2 3} {
    set y0 [expr {$row_y0($lower) + $row_span + $halo + $strip_depth}]
    set y1 [expr {$row_y0($upper) - $halo - $strip_depth}]
    set mid [expr {($y0 + $y1) / 2.0}]
    foreach lane [list $lower $upper] box [list [list $row_x0 $y0 $row_x1 $mid] [list $row_x0 $mid $row_x1 $y1]] {
        add_region lane$lane $box [list u_lane$lane/u_back/* u_table$lane/* u_bank$lane/*]
    }
}

# The slot table is the largest unit, and every lane reaches it. It takes the eastern two thirds
# of the west column from the middle of channel A to the middle of channel B. The global placer
# keeps other cells out of a region, so the western third stays free for the front ends of lanes
# 1 and 2 beside their pins.
set slot_x0 [expr {$core_x0 + ($west_x1 - $core_x0) / 3.0}]
set slot_y0 [expr {$row_y0(0) + $row_span + $channel_height / 2.0}]
set slot_y1 [expr {$row_y0(2) + $row_span + $channel_height / 2.0}]
add_region slots [list $slot_x0 $slot_y0 $west_x1 $slot_y1] {u_slots/*}

# Prefetch buffers and merger
# The prefetch buffers sit in the east column with the merger, so only each bank's read data,
# address and handshake run along the channels, and the merger's late take and the buffers' front
# words stay local. The channels have no room for the buffers beside the lanes' back ends, and
# channel B meets the east column only below the keep-out.
set east_patterns {u_merger/*}
foreach lane {0 1 2 3} { lappend east_patterns u_prefetch$lane/* }
add_region merger [list $east_x0 $core_y0 $core_x1 [expr {$keepout_y0 - $halo}]] $east_patterns
