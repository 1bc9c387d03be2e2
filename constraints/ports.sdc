# Drivers and loads of the ports, by interface (fF)

set mesh_stop_inputs [get_ports {ms_req_valid ms_req_flit[*] ms_snp_credit ms_rsp_in_valid ms_rsp_in_flit[*]
  ms_rsp_out_credit ms_dat_in_valid ms_dat_in_flit[*] ms_dat_out_credit}]
set mesh_stop_outputs [get_ports {ms_req_credit ms_snp_valid ms_snp_flit[*] ms_rsp_in_credit ms_rsp_out_valid
  ms_rsp_out_flit[*] ms_dat_in_credit ms_dat_out_valid ms_dat_out_flit[*]}]
set link_inputs [get_ports {vl_sb_in[*] vl_nb_in[*]}]
set link_outputs [get_ports {vl_sb_out[*] vl_nb_out[*]}]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*]
  ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]

# Mesh stop, west edge
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $mesh_stop_inputs
set_load 2.0 $mesh_stop_outputs

# Vertical link, north and south edges
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $link_inputs
set_load 2.0 $link_outputs

# AHB-Lite, east edge
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $ahb_inputs
set_load 4.0 $ahb_outputs

# Resets and scan
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {mesh_rst_n fab_rst_n scan_en scan_in[*]}]
set_load 2.0 [get_ports {scan_out[*]}]
