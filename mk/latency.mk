# Completion latency from the hrx pins to the reassembly buffer

LATENCY_DIR := build/latency
LATENCY_DEFINES ?=
LATENCY_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v \
                 $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v

.PHONY: latency

# Build the harness with Icarus and require the figure within the limit
latency:
	@mkdir -p $(LATENCY_DIR)
	@echo "latency: compiling"
	iverilog -g2005 -o $(LATENCY_DIR)/latency.vvp -s latency_tb $(LATENCY_DEFINES) \
	  tests/latency/latency_tb.v rtl/*.v tb/models/*.v $(LATENCY_CELLS)
	@echo "latency: running"
	@vvp -n $(LATENCY_DIR)/latency.vvp | tee $(LATENCY_DIR)/latency.log
	@grep -q "^LATENCY PASS" $(LATENCY_DIR)/latency.log
