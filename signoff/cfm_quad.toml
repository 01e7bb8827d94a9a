include = ["signoff/cfm_quad.limits.toml", "signoff/cfm_quad.budgets.toml", "signoff/cfm_quad.setup.toml"]
design = "signoff/designs/cfm_quad.json"

[files]
synth = "build/cfm_quad/1_synth/cfm_quad.v"
def = "build/cfm_quad/7_eco/cfm_quad.def"
gds = "build/cfm_quad/7_eco/cfm_quad.gds"

# power of the workload run, under release 1.3's 33.90 mW (R20)
[[goal]]
figure = "power_mw"
max = 33.9

# The testbench with the partition checks bound in (verification chapter, Partition checks). They
# look inside the partition, at its clock gates, skid buffers and bank macros, and catch mutants that
# change no port until a gate opens. Sign-off counts this bench for coverage and mutants, but not at
# a release, where the locked testbench alone binds.
[[extra_bench]]
top = "cfm_tb"
files = ["rtl/cfm_top.sv", "rtl/cfm_bcast.sv", "rtl/cfm_drain_arb.sv", "rtl/cfm_up_fifo.sv",
         "rtl/cfm_upload.sv", "rtl/cfm_regs.sv", "rtl/cfm_counters.sv", "rtl/cfm_clock_root.sv",
         "rtl/cfm_sram_2p.sv", "rtl/cfm_clk_mux.sv", "rtl/cfm_sync.sv", "rtl/cfm_reset_sync.sv",
         "model/cfm_ref_model.sv", "tb/cfm_tb.sv", "tb/cfm_quad_checks.sv"]
plusargs = ["+test=records +seed=1", "+test=records +seed=2", "+test=hotspot", "+test=all_fail",
            "+test=workload", "+test=hold_mid", "+test=region", "+test=reset_core", "+test=reset_cfg",
            "+test=reset_up", "+test=registers_rev2", "+test=drop_phase"]
