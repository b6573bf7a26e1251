# Fill and stream out

source flow/open.tcl
read_db $build_dir/eco.odb

# Fill the rows with plain fill cells, because the kit's decap cells break its Metal1 spacing rule
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
check_placement

# Save the final database and its DEF
write_db $build_dir/final.odb
write_def $build_dir/final.def
tee -file $report_dir/final_area.txt {report_design_area}

# Make a run-time copy of the kit's KLayout technology that names every LEF and the layer map by full path,
# since the technology's own paths count from the DEF's folder and vias would be lost without them
set stream_dir $build_dir/stream
file mkdir $stream_dir
foreach file {sg13g2.lyp sg13g2.map} {
  file copy -force $platform_dir/$file $stream_dir/$file
}
set channel [open $platform_dir/sg13g2.lyt]
set technology [read $channel]
close $channel
set lef_list [join [lmap lef [concat $tech_lef $cell_lef $macro_lefs] { string cat "<lef-files>[file normalize $lef]</lef-files>" }] ""]
set technology [string map [list <lef-files></lef-files> $lef_list] $technology]
set technology [regsub {<layer-properties_file>[^<]*</layer-properties_file>} $technology \
  "<layer-properties_file>[file normalize $stream_dir/sg13g2.lyp]</layer-properties_file>"]
set channel [open $stream_dir/sg13g2.lyt w]
puts -nonewline $channel $technology
close $channel

# Stream the DEF with the cells' and SRAMs' layouts through KLayout. The SRAMs' bit-cell edge and corner cells
# are empty in the kit's layouts by design, so the streamer is told to accept them.
set ::env(GDS_ALLOW_EMPTY) {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)}
set layouts [concat $platform_dir/gds/sg13g2_stdcell.gds \
  [lmap master $macro_masters { string cat $sram_dir/gds/$master.gds }]]
exec klayout -zz -rd design_name=$design_name -rd in_def=$build_dir/final.def -rd in_files=[join $layouts " "] \
  -rd seal_file= -rd layer_map=[file normalize $stream_dir/sg13g2.map] -rd out_file=$build_dir/final.gds -rd tech_file=$stream_dir/sg13g2.lyt \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
puts "finish: wrote $build_dir/final.gds, [file size $build_dir/final.gds] bytes"

# Save a small picture of the layout
source flow/checks.tcl
save_layout_image $report_dir/final.png

# Save a picture of the clock tree's wires alone, with the macros: signal, supply and reset nets hidden
save_image -width 700 -display_option {Nets/Signal false} -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} -display_option {Nets/Reset false} $report_dir/clock.png
