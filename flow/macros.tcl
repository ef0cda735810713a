set previous 2_scan_swap
source flow/open.tcl

set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# tile and channel heights
# a tile gets the height that holds its cells at the mean density of the free core across one column,
# and the window channel takes the rest. where the channel would fall under its least height the tiles
# are cut down, and their regions widen into the spine instead. three rows are held back for rounding the
# SRAMs down onto rows.
set density [free_density]
set tile_cells 0.0
foreach tile $tile_names {
    set tile_cells [expr {max($tile_cells, [area_under $tile])}]
}
set column_free [expr {$core_top - $core_bottom - 6 * $sram_height - 2 * $sram_back_gap}]
set tile_height [expr {$tile_cells / $density / $sram_width + 2 * $sram_pin_keepout}]
set tile_height [expr {min($tile_height, ($column_free - $channel_min_height - 3 * $row_height) / 2)}]
set tile_height [expr {$row_height * floor($tile_height / $row_height)}]

# SRAM columns
# from south to north a column holds the tap pair of its south tile, the window pair round the channel
# and the tap pair of its north tile. R0 puts the pins on the south edge and MX on the north edge, so
# each SRAM faces its tile or the channel and the backs of each pair meet. SRAMs stand on row and site
# boundaries so that the rows round them are cut cleanly.
proc to_row {y} {
    global core_bottom row_height
    return [expr {$core_bottom + $row_height * floor(($y - $core_bottom) / $row_height + 1e-6)}]
}
set west $core_left
set east [expr {$core_left + $site_width * floor(($core_right - $sram_width - $core_left) / $site_width)}]
set y_south_odd $core_bottom
set y_south_even [to_row [expr {$core_bottom + $sram_height + $tile_height}]]
set y_low_window [to_row [expr {$y_south_even + $sram_height + $sram_back_gap}]]
set y_north_even [to_row [expr {$core_top - $sram_height}]]
set y_north_odd [to_row [expr {$y_north_even - $tile_height - $sram_height}]]
set y_high_window [to_row [expr {$y_north_odd - $sram_back_gap - $sram_height}]]
set column_plan [list \
    [lindex $odd_bank_names 1] $west $y_south_odd MX \
    [lindex $even_bank_names 1] $west $y_south_even R0 \
    [lindex $window_bank_names 1] $west $y_low_window MX \
    [lindex $window_bank_names 0] $west $y_high_window R0 \
    [lindex $odd_bank_names 0] $west $y_north_odd MX \
    [lindex $even_bank_names 0] $west $y_north_even R0 \
    [lindex $odd_bank_names 3] $east $y_south_odd MX \
    [lindex $even_bank_names 3] $east $y_south_even R0 \
    [lindex $window_bank_names 3] $east $y_low_window MX \
    [lindex $window_bank_names 2] $east $y_high_window R0 \
    [lindex $odd_bank_names 2] $east $y_north_odd MX \
    [lindex $even_bank_names 2] $east $y_north_even R0]
set channel_height [expr {$y_high_window - $y_low_window - $sram_height}]
puts [format "macros: tiles %.2f um high for %.0f um2 each, window channel %.2f um, free density %.1f%%" \
    [expr {$y_south_even - $y_south_odd - $sram_height}] $tile_cells $channel_height [expr {100 * $density}]]
if {$channel_height < $channel_min_height} {
    error "the window channel is [format %.2f $channel_height] um, under the least of $channel_min_height um"
}
foreach {wrapper x y orientation} $column_plan {
    set inst [find_sram $wrapper]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus LOCKED
}
cut_rows -halo_width_x $sram_side_keepout -halo_width_y $sram_pin_keepout

# pins
# each interface on its own edge, inside the window channel (west, east) or over the spine (north,
# south), in the order of the patterns
set channel_low [expr {$y_low_window + $sram_height + $sram_pin_keepout + $pin_edge_margin}]
set channel_high [expr {$y_high_window - $sram_pin_keepout - $pin_edge_margin}]
set spine_left [expr {$west + $sram_width + $sram_side_keepout + $pin_edge_margin}]
set spine_right [expr {$east - $sram_side_keepout - $pin_edge_margin}]
set edges [list \
    left $pin_layer_horizontal $channel_low $channel_high {smp_valid smp_ready smp_chan* smp_data*} \
    right $pin_layer_horizontal $channel_low $channel_high {fec_valid fec_ready fec_chan* fec_decision* fec_soft_i* fec_soft_q*} \
    top $pin_layer_vertical $spine_left $spine_right {axi_clk axi_rst_n s_axi_aw* s_axi_w* s_axi_b* s_axi_ar* s_axi_r*} \
    bottom $pin_layer_vertical $spine_left $spine_right {scan_in* scan_en rst_n clk scan_mode scan_out*}]
set port_names [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]]
set placed 0
foreach {edge layer low high patterns} $edges {
    set pins {}
    foreach pattern $patterns {
        lappend pins {*}[lsearch -all -inline -glob $port_names $pattern]
    }
    set step [expr {($high - $low) / [llength $pins]}]
    set position [expr {$low + $step / 2}]
    foreach pin $pins {
        switch $edge {
            left {set location [list 0 $position]}
            right {set location [list $die_width $position]}
            top {set location [list $position $die_height]}
            bottom {set location [list $position 0]}
        }
        place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
        set position [expr {$position + $step}]
    }
    incr placed [llength $pins]
    puts "pins: [llength $pins] on the $edge edge, one every [format %.2f $step] um"
}
if {$placed != [llength $port_names]} {
    error "placed $placed of [llength $port_names] pins, some port matches no edge or two"
}

write_db $build_dir/3_macros.odb
