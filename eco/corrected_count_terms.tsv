# Where each port of the added terms joins release 1.0's routed netlist
# port                  kind            register, cell or port                      pin   output
held_address_n[7:0]     register        u_pixel_registers.held_address[7:0]         QN
held_write_n            register        u_pixel_registers.held_write                QN
execute_n               register        u_pixel_registers.execute                   QN
table_pending_n         register        u_pixel_registers.table_pending             QN
table_busy_n            register        u_pixel_registers.table_busy                QN
walker_active_n         register        u_defect_walker.active                      QN
table_done_n            register        u_defect_walker.table_done                  QN
corrected_held_n[23:0]  register        u_pixel_registers.corrected_held[23:0]      QN
rdata_next[23:0]        replace         u_pixel_registers.cross_rdata[23:0]         D     rdata_next_count[23:0]
error_next              replace         u_pixel_registers.cross_error               D     error_next_count
psel                    port            apb_psel
penable                 port            apb_penable
pwrite                  port            apb_pwrite
paddr[11:2]             port            apb_paddr[11:2]
apb_reset_n             cell            u_reset_apb.u_select                        Y
prdata_id               replace_output  apb_prdata[0]                               prdata_id_count
