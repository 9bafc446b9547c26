{
    "top": "rdl_unit",
    "files": [
        "build/ready_src/rtl/rdl_pkg.sv",
        "build/ready_src/rtl/rdl_sram_256x128.sv",
        "build/ready_src/rtl/rdl_regfile_64x64.sv",
        "build/ready_src/rtl/rdl_clock_gate.sv",
        "build/ready_src/rtl/rdl_sync.sv",
        "build/ready_src/rtl/rdl_reset_sync.sv",
        "build/ready_src/rtl/droop_temp_sensor.sv",
        "build/ready_src/rtl/rdl_lane.sv",
        "build/ready_src/rtl/rdl_lane_config.sv",
        "build/ready_src/rtl/rdl_lane_select.sv",
        "build/ready_src/rtl/rdl_lane_stash.sv",
        "build/ready_src/rtl/rdl_lane_verdict.sv",
        "build/ready_src/rtl/rdl_lane_way.sv",
        "build/ready_src/rtl/rdl_order_port.sv",
        "build/ready_src/rtl/rdl_register_block.sv",
        "build/ready_src/rtl/rdl_result_port.sv",
        "build/ready_src/rtl/rdl_ring_bridge_core.sv",
        "build/ready_src/rtl/rdl_ring_bridge_ring.sv",
        "build/ready_src/rtl/rdl_ring_controller.sv",
        "build/ready_src/rtl/rdl_sensor_interface.sv",
        "build/ready_src/rtl/rdl_sequencer.sv",
        "build/ready_src/rtl/rdl_sequencer_config.sv",
        "build/ready_src/rtl/rdl_sequencer_decision.sv",
        "build/ready_src/rtl/rdl_sequencer_queue.sv",
        "build/ready_src/rtl/rdl_sequencer_record_check.sv",
        "build/ready_src/rtl/rdl_sequencer_stash.sv",
        "build/ready_src/rtl/rdl_sequencer_tokens.sv",
        "build/ready_src/rtl/rdl_update_port.sv",
        "build/ready_src/rtl/rdl_write_broadcast.sv",
        "build/ready_src/rtl/rdl_unit.sv"
    ],
    "inc": [],
    "clocks": [
        {
            "port": "clk",
            "period_ns": 1.0,
            "target_ns": 1.0
        },
        {
            "port": "ring_clk",
            "period_ns": 5.0,
            "target_ns": 5.0
        }
    ],
    "reset": {
        "port": "rst_n",
        "active": "low",
        "sync": false
    },
    "more_resets": [
        {
            "port": "ring_rst_n",
            "active": "low",
            "sync": false
        }
    ],
    "bench": {
        "top": "rdl_unit_tb",
        "files": [
            "build/ready_src/tb/rdl_model_pkg.sv",
            "build/ready_src/tb/rdl_unit_tb.sv"
        ],
        "inc": [
            "build/ready_src/tb"
        ],
        "data": [],
        "seconds": 40,
        "plusargs": [
            "+test=workload",
            "+test=directed",
            "+test=race",
            "+test=load",
            "+test=ring",
            "+test=resets +reset_ready",
            "+test=crossing",
            "+test=sensor",
            "+test=config",
            "+test=random +seed=1",
            "+test=random +seed=2",
            "+test=random +seed=3"
        ]
    },
    "spec": "doc/interface.rst",
    "model": "build/ready_src/tb/rdl_model_pkg.sv",
    "macros": [
        "droop_temp_sensor",
        "fakeram_256x128",
        "fakeregfile_64x64",
        "rdl_lane",
        "rdl_sequencer"
    ],
    "platform": "asap7",
    "flow": {
        "config": "flow/flow.mk",
        "sdc": [
            "constraints/rdl_unit_flow.sdc"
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
