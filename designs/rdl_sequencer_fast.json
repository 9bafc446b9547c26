{
    "top": "rdl_sequencer",
    "files": [
        "rtl/rdl_pkg.sv",
        "rtl/rdl_sram_256x128.sv",
        "rtl/rdl_regfile_64x64.sv",
        "rtl/rdl_clock_gate.sv",
        "rtl/rdl_sequencer_config.sv",
        "rtl/rdl_sequencer_decision.sv",
        "rtl/rdl_sequencer_queue.sv",
        "rtl/rdl_sequencer_record_check.sv",
        "rtl/rdl_sequencer_stash.sv",
        "rtl/rdl_sequencer_tokens.sv",
        "rtl/rdl_sequencer.sv"
    ],
    "inc": [],
    "clocks": [
        {
            "port": "clk",
            "period_ns": 0.909,
            "target_ns": 0.909
        }
    ],
    "reset": {
        "port": "rst",
        "active": "high",
        "sync": true
    },
    "more_resets": [],
    "bench": {
        "top": "rdl_unit_tb",
        "files": [
            "rtl/rdl_sync.sv",
            "rtl/rdl_reset_sync.sv",
            "rtl/droop_temp_sensor.sv",
            "rtl/rdl_lane.sv",
            "rtl/rdl_lane_config.sv",
            "rtl/rdl_lane_select.sv",
            "rtl/rdl_lane_stash.sv",
            "rtl/rdl_lane_verdict.sv",
            "rtl/rdl_lane_way.sv",
            "rtl/rdl_order_port.sv",
            "rtl/rdl_register_block.sv",
            "rtl/rdl_result_port.sv",
            "rtl/rdl_ring_bridge_core.sv",
            "rtl/rdl_ring_bridge_ring.sv",
            "rtl/rdl_ring_controller.sv",
            "rtl/rdl_sensor_interface.sv",
            "rtl/rdl_update_port.sv",
            "rtl/rdl_write_broadcast.sv",
            "rtl/rdl_unit.sv",
            "tb/rdl_model_pkg.sv",
            "tb/rdl_unit_tb.sv"
        ],
        "inc": [
            "tb"
        ],
        "data": [],
        "seconds": 40,
        "plusargs": [
            "+test=workload",
            "+test=directed",
            "+test=race",
            "+test=load",
            "+test=ring",
            "+test=resets",
            "+test=crossing",
            "+test=sensor",
            "+test=config",
            "+test=random +seed=1",
            "+test=random +seed=2",
            "+test=random +seed=3"
        ],
        "instance": "dut.u_sequencer"
    },
    "spec": "doc/interface.rst",
    "model": "tb/rdl_model_pkg.sv",
    "macros": [
        "fakeram_256x128",
        "fakeregfile_64x64"
    ],
    "platform": "asap7",
    "flow": {
        "config": "flow/flow.mk",
        "sdc": [
            "constraints/rdl_sequencer_flow.sdc"
        ]
    },
    "goal": {
        "figure": "bench_lookups_per_cycle",
        "claimed": null
    },
    "lineage": {
        "kind": "own",
        "documents": []
    }
}
