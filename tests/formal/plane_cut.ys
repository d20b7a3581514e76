# ============================================================================
# plane_cut.ys : one flat partition with its SRAMs cut at their pins
# ============================================================================

hierarchy -top seq_plane
proc
flatten
opt_clean

# SRAM read data become inputs and the SRAM input registers outputs, so
# that both partitions of a proof read one SRAM model of free data
cd seq_plane
delete t:RM_IHPSG13_*
rename u_engine.microcode_rdata     code_rdata
rename u_engine.trim_rdata          trim_rdata
rename u_engine.microcode_enable_q  code_ce
rename u_engine.microcode_write_q   code_we
rename u_engine.microcode_address_q code_addr
rename u_engine.microcode_wdata_q   code_wdata
rename u_engine.trim_enable_q       trim_ce
rename u_engine.trim_write_q        trim_we
rename u_engine.trim_address_q      trim_addr
rename u_engine.trim_wdata_q        trim_wdata
expose -input w:code_rdata w:trim_rdata
expose w:code_ce w:code_we w:code_addr w:code_wdata w:trim_ce w:trim_we w:trim_addr w:trim_wdata
cd ..
opt_clean
