rtl/common/dm_clock_gate.sv
rtl/common/dm_reset_sync.sv
rtl/partition/dm_sram_256x64.sv
rtl/partition/dm_table.sv
rtl/partition/dm_queue.sv
rtl/partition/dm_matcher.sv
rtl/partition/dm_dematcher.sv
rtl/partition/dm_part_port.sv
rtl/partition/dm_partition.sv
rtl/top/dm_axi_regs.sv
rtl/top/dm_hub.sv
rtl/top/dm_index_distributor.sv
rtl/top/dm_index_gatherer.sv
rtl/top/dm_north_port.sv
rtl/top/dm_run_control.sv
rtl/top/dm_sequence_distributor.sv
rtl/top/dm_sequence_gatherer.sv
rtl/top/dm_south_port.sv
rtl/top/dm_table_loader.sv
rtl/top/chubut_dm.sv
