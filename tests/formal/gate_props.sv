// Test enables of the four unit clock gates, taken at the kit cell's SCE pin

// Each gate is closed while its unit is idle and opened by scan_en (otfs_demod
// block specification, section "Clock gating and scan"), so SCE must be
// scan_en itself. With SCE tied high a gate would never close.

module gate_props (
    input logic scan_en
);

`ifdef CHECK_TRANSFORM_GATE
    always_comb transform_gate_sce: assert (u_transform_gate.u_cell.SCE == scan_en);
`endif

`ifdef CHECK_OUTPUT_GATE
    always_comb output_gate_sce: assert (u_output_gate.u_cell.SCE == scan_en);
`endif

`ifdef CHECK_OBS_GATE
    always_comb obs_gate_sce: assert (u_detect_engine.u_obs_gate.u_cell.SCE == scan_en);
`endif

`ifdef CHECK_VAR_GATE
    always_comb var_gate_sce: assert (u_detect_engine.u_var_gate.u_cell.SCE == scan_en);
`endif

endmodule

bind otfs_demod gate_props u_gate_props (.scan_en);
