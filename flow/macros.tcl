# banks by master and instance path, in bank order
proc find_banks {block master prefix} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        if {![string match $prefix* [$inst getName]]} continue
        if {![regexp {\[(\d+)\\?\]} [$inst getName] -> index]} {
            error "macros: no bank index in [$inst getName]"
        }
        lappend found [list $index [$inst getName]]
    }
    if {[llength $found] != 8} {
        error "macros: [llength $found] instances of $master under $prefix, 8 expected"
    }
    return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

# M4 pins sit on tracks only when a bank's y is a multiple of the M4 pitch
proc on_track {y} {
    expr {0.048 * floor($y / 0.048 + 1e-6)}
}

# In each pair the even bank is flipped (MY), so that both bring their pins to the shared channel.
proc place_pairs {names left bottom width channel} {
    set placed {}
    set x $left
    foreach {even odd} $names {
        place_macro -macro_name $even -location [list $x $bottom] -orientation MY
        place_macro -macro_name $odd -location [list [expr {$x + $width + $channel}] $bottom] -orientation R0
        lappend placed [list [expr {$x + $width}] [expr {$x + $width + $channel}]]
        set x [expr {$x + 2 * $width + $channel}]
    }
    return $placed
}

set stream_banks [find_banks $block fakeram_256x64 u_stride]
set tracker_banks [find_banks $block fakeram_256x64 u_track]
set filter_banks [find_banks $block fakeram7_256x32 u_filter]
set queue_banks [find_banks $block fakeregfile_64x64 u_issue]

set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]
set wide_width 16.72
set wide_height 42.0
set narrow_width 8.36
set filter_height 42.0
set queue_height 28.0
set row_length [expr {4 * (2 * $wide_width + $pair_channel)}]
set columns_length [expr {4 * (2 * $narrow_width + $column_channel)}]

# stream table along the south edge from the west corner
set stream_channels [place_pairs $stream_banks $core_left $core_bottom $wide_width $pair_channel]
set stream_top [expr {$core_bottom + $wide_height}]
set stream_right [expr {$core_left + $row_length}]

# tracker along the north edge, ending on an M5 track a corridor's width west of the monitor's corner
# and its clearance
set tracker_right [expr {0.048 * floor(($die_width - $keepout - $keepout_clearance - $tracker_corridor) / 0.048 + 1e-6)}]
set tracker_left [expr {$tracker_right - $row_length}]
set tracker_bottom [on_track [expr {$core_top - $wide_height}]]
if {$tracker_left < $core_left} {
    error "macros: the tracker row needs [format %.1f [expr {$core_left - $tracker_left}]] um more core width"
}
set tracker_channels [place_pairs $tracker_banks $tracker_left $tracker_bottom $wide_width $pair_channel]

# Filter banks stand over their lane queues, in column pairs under the tracker row. A gap is left
# below the tracker banks, because their lowest pins can be reached only from beneath.
set columns_right [expr {$core_right - $east_band}]
set columns_left [expr {$columns_right - $columns_length}]
set filter_bottom [on_track [expr {$tracker_bottom - $column_gap - $filter_height}]]
# a queue stands a track or two below its filter bank, whose M4 shapes would else break spacing to its own
set queue_bottom [on_track [expr {$filter_bottom - $queue_height - $stack_gap}]]
set filter_channels [place_pairs $filter_banks $columns_left $filter_bottom $narrow_width $column_channel]
place_pairs $queue_banks $columns_left $queue_bottom $narrow_width $column_channel
set columns_bottom $queue_bottom
if {$columns_bottom - $stream_top < 10.0} {
    error "macros: the descriptor band between the columns and the stream table is [format %.1f [expr {$columns_bottom - $stream_top}]] um"
}

# Hard blockages over the channels too narrow for tapped rows. The column channels' blockages end at
# the filter banks' top, because the rows in the gap above the last channel run on east under the
# corridor beside the tracker row.
set filter_top [expr {$filter_bottom + $filter_height}]
set channel_sets [list \
    $stream_channels $core_bottom $stream_top \
    $tracker_channels $tracker_bottom $core_top \
    $filter_channels $columns_bottom $filter_top]
foreach {channels bottom top} $channel_sets {
    foreach channel $channels {
        lassign $channel left right
        if {$right - $left < $row_min_width} {
            create_blockage -region [list $left $bottom $right $top]
        }
    }
}
