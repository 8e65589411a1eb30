# Top parasitics for the ECO
source flow/top/stage.tcl
read_both_corners
read_db $out/8_route.odb
set_parasitics

# Extract in a run of its own, since extraction rewrites the wires of the
# database it reads and the ECO writes its database back
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/reports/eco_before.spef
puts "eco_extract: wrote $out/reports/eco_before.spef"
