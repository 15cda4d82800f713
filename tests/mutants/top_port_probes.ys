# ==============================================================================
# top_port_probes.ys - both register files joined to the probes
# ==============================================================================

# Run after top_probes.ys, in tasks with the register file copy only
cd top_ports
connect -nounset -set top_phase \u_top.u_reg_file.phase
connect -nounset -set top_request \u_top.u_reg_file.req_q
connect -nounset -set top_write \u_top.u_reg_file.write_q
connect -nounset -set top_address \u_top.u_reg_file.addr_q
connect -nounset -set top_data \u_top.u_reg_file.wdata_q
connect -nounset -set top_bus_data \u_top.u_reg_file.bus_wdata
connect -nounset -set top_type \u_top.u_reg_file.command_type
connect -nounset -set copy_phase \u_port.phase
connect -nounset -set copy_request \u_port.req_q
connect -nounset -set copy_write \u_port.write_q
connect -nounset -set copy_address \u_port.addr_q
connect -nounset -set copy_data \u_port.wdata_q
cd ..
