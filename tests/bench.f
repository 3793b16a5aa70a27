sim/fakeregfile_64x64.v
sim/asap7_icg.v
rtl/leeward_viu.v
rtl/viu_bank.v
rtl/viu_bundle_queue.v
rtl/viu_butterfly.v
rtl/viu_clock_gate.v
rtl/viu_exec.v
rtl/viu_lane.v
rtl/viu_link.v
rtl/viu_load_port.v
rtl/viu_mul16.v
rtl/viu_mul_array.v
rtl/viu_operand.v
rtl/viu_pred_file.v
rtl/viu_reset_sync.v
rtl/viu_rf_macro.v
rtl/viu_slot_checker.v
rtl/viu_store_port.v
tb/viu_model.sv
tb/leeward_viu_tb.sv
