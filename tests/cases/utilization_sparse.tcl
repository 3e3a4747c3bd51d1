# Sparse floorplan for the utilization check

set platform $::env(FLOW_HOME)/platforms/asap7

# Read the kit and the netlist
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_verilog [file dirname [info script]]/utilization_sparse.v
link_design utilization_sparse

# Leave the core well under the 48% target (about 15%)
initialize_floorplan -die_area {0 0 45 45} -core_area {2.16 2.16 42.12 42.12} -site asap7sc7p5t
place_inst -name u_macro -location {5 5} -status FIRM

set out $::env(CASE_OUT)
write_db $out
puts "utilization_sparse: wrote $out"
