// ============================================================================
// wlx_model.f
// Source list of the model self-test
// ============================================================================
model/wlx_model_pkg.sv
tests/model/wlx_model_tb.sv
