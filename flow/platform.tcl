# sky130hd kit views and corners, shared by every stage

set kit_dir $::env(FLOW_HOME)/platforms/sky130hd
set tech_lef $kit_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $kit_dir/lef/sky130_fd_sc_hd_merged.lef
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set sram_masters {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8}

# corners
set corners {ss ff tt}
set corner_lib(ss) $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
set corner_lib(ff) $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib
set corner_lib(tt) $cell_lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib
set corner_rc(ss) max
set corner_rc(ff) min
set corner_rc(tt) nom

# cells kept out of mapping and repair
# Enable flops are left out because their scan twin (sedfxtp) costs 0.39 ns on every path through it.
set dont_use_cells {
  sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__edfxtp_* sky130_fd_sc_hd__edfxbp_* sky130_fd_sc_hd__sedfxtp_* sky130_fd_sc_hd__sedfxbp_*
  sky130_fd_sc_hd__dfxbp_* sky130_fd_sc_hd__dfrbp_* sky130_fd_sc_hd__dfsbp_*
}
set tie_cell {sky130_fd_sc_hd__conb_1 HI LO}
set port_buffer {sky130_fd_sc_hd__buf_4 A X}
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set fill_cells {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
set site unithd
