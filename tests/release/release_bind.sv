// Release monitor on the block bench

// Bit 4k+c of the write enables is channel c of u_groupk
bind fmc_top_tb fmc_release_monitor u_release_monitor (
  .clk           (core_clk),
  .release_pins  ({dut.u_group3.ctl_release, dut.u_group2.ctl_release, dut.u_group1.ctl_release, dut.u_group0.ctl_release}),
  .write_enables ({
    dut.u_group3.g_channel[3].u_sram.write_enable,
    dut.u_group3.g_channel[2].u_sram.write_enable,
    dut.u_group3.g_channel[1].u_sram.write_enable,
    dut.u_group3.g_channel[0].u_sram.write_enable,
    dut.u_group2.g_channel[3].u_sram.write_enable,
    dut.u_group2.g_channel[2].u_sram.write_enable,
    dut.u_group2.g_channel[1].u_sram.write_enable,
    dut.u_group2.g_channel[0].u_sram.write_enable,
    dut.u_group1.g_channel[3].u_sram.write_enable,
    dut.u_group1.g_channel[2].u_sram.write_enable,
    dut.u_group1.g_channel[1].u_sram.write_enable,
    dut.u_group1.g_channel[0].u_sram.write_enable,
    dut.u_group0.g_channel[3].u_sram.write_enable,
    dut.u_group0.g_channel[2].u_sram.write_enable,
    dut.u_group0.g_channel[1].u_sram.write_enable,
    dut.u_group0.g_channel[0].u_sram.write_enable
  })
);
