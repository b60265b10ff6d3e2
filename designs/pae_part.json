{
  "top": "pae_part",
  "files": [
    "rtl/pae_pkg.sv",
    "rtl/pae_clock_gate.sv",
    "rtl/pae_reset_sync.sv",
    "rtl/pae_sram_2p.sv",
    "rtl/pae_smp_in.sv",
    "rtl/pae_xprod.sv",
    "rtl/pae_range_gen.sv",
    "rtl/pae_phase_gen.sv",
    "rtl/pae_phasor_rom.sv",
    "rtl/pae_rotate.sv",
    "rtl/pae_splat.sv",
    "rtl/pae_accum.sv",
    "rtl/pae_bist_collar.sv",
    "rtl/pae_part_ctrl.sv",
    "rtl/pae_part.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "pae_tb",
    "files": [
      "rtl/pae_sync.sv",
      "rtl/pae_ahb_regs.sv",
      "rtl/pae_cfg_cdc.sv",
      "rtl/pae_window_ctrl.sv",
      "rtl/pae_dump_gather.sv",
      "rtl/pae_atan.sv",
      "rtl/pae_coherence.sv",
      "rtl/pae_unwrap.sv",
      "rtl/pae_result_tx.sv",
      "rtl/pae_mbist_ctrl.sv",
      "rtl/pae_top.sv",
      "tb/pae_tb_pkg.sv",
      "tb/pae_tb_if.sv",
      "tb/pae_tb_env_pkg.sv",
      "tb/pae_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=mbist",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=commit_race",
      "+test=mbist_entry",
      "+test=backpressure",
      "+test=registers +fault1=stuck0,part=2,macro=odd_hi,addr=17,bit=5,mbist=1 +fault2=no_rise,part=0,macro=even_lo,addr=300,bit=0,mbist=2 +fault3=coupling,part=1,macro=even_hi,addr=94,bit=31,mbist=3 +fault4=read_write,part=3,macro=odd_lo,addr=511,bit=16,mbist=4 +fault5=read_write,part=0/2,macro=even_lo/odd_lo,addr=5,bit=3,port=a,mbist=5 +fault6=read_write,part=1/3,macro=even_hi/odd_hi,addr=5,bit=3,port=a,mbist=5 +fault7=read_write,part=0/2,macro=even_hi/odd_hi,addr=258,bit=30,port=b,mbist=6 +fault8=read_write,part=1/3,macro=even_lo/odd_lo,addr=258,bit=30,port=b,mbist=6 +fault9=stuck0,part=1,macro=even_lo,addr=37,bit=3 +watchdog_us=7000",
      "+test=edges",
      "+test=skew",
      "+test=config_change",
      "+test=disable"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_part0"
  },
  "spec": "doc/spec.rst",
  "model": "model/pae_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/pae_part/config.mk",
    "sdc": [
      "constraints/pae_part/func.sdc",
      "constraints/pae_part/ports.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
