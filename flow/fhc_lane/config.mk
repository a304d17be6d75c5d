export DESIGN_NAME = fhc_lane
export DESIGN_NICKNAME = fhc_lane
export PLATFORM = asap7

export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/rtl/, \
  fhc_pkg.sv fhc_sync.sv fhc_reset_sync.sv fhc_clock_gate.sv \
  fhc_ring_node.sv fhc_cfg_handshake.sv fhc_status_capture.sv) \
  $(sort $(wildcard $(PROJECT_ROOT)/rtl/fhc_lane*.sv))
export SDC_FILE = $(PROJECT_ROOT)/constraints/fhc_lane.func.sdc

# synthesis for the core clock, the tightest in the partition
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 888
export ADDER_MAP_FILE =
export SYNTH_HIERARCHICAL = 0
export SKIP_REPORT_METRICS = 1
