{
  "top": "lsu_bank",
  "files": [
    "rtl/lsu_pkg.sv",
    "rtl/bank/lsu_ecc_pkg.sv",
    "rtl/mem/lsu_check_ram.sv",
    "rtl/mem/lsu_data_ram.sv",
    "rtl/mem/lsu_payload_ram.sv",
    "rtl/bank/lsu_bank.sv",
    "rtl/bank/lsu_bank_age_select.sv",
    "rtl/bank/lsu_bank_align.sv",
    "rtl/bank/lsu_bank_queue.sv",
    "rtl/bank/lsu_bank_result.sv",
    "rtl/bank/lsu_bank_write.sv",
    "rtl/bank/lsu_ecc_decode.sv",
    "rtl/bank/lsu_ecc_encode.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "lsu_cluster_tb",
    "files": [
      "rtl/common/lsu_clock_gate.sv",
      "rtl/common/lsu_reset_sync.sv",
      "rtl/common/lsu_sync.sv",
      "rtl/top/lsu_ahb_slave.sv",
      "rtl/top/lsu_cluster.sv",
      "rtl/top/lsu_conflict_buffer.sv",
      "rtl/top/lsu_lane.sv",
      "rtl/top/lsu_regs.sv",
      "rtl/top/lsu_return.sv",
      "rtl/top/lsu_slot_control.sv",
      "rtl/top/lsu_steer.sv",
      "rtl/top/lsu_write_station.sv",
      "tb/lsu_tb_tags.sv",
      "tb/lsu_tb_ahb.sv",
      "tb/lsu_cluster_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=conflicts",
      "+test=writes",
      "+test=ecc",
      "+test=tagmiss",
      "+test=snoop",
      "+test=throttle",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=ahb",
      "+test=mixed"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_bank0"
  },
  "spec": "doc/interface.rst",
  "model": "model/lsu_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lsu_bank/config.mk",
    "sdc": [
      "constraints/lsu_bank.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
