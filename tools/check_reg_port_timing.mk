# Register port handshake in poppy: reg_ack's edges over every phase of clk against reg_clk, with
# transport delays on the request's and the acknowledge's wires into their synchronizers.
# REG_PORT_TIMING_CASE names a bad input of tests/cases/reg_port_timing, whose lines set the delays.

POPPY ?= poppy
REG_PORT_TIMING_SEED ?= 1
REG_PORT_TIMING_PASSES ?= 1
REG_PORT_TIMING_TIMEOUT ?= 300
REG_PORT_TIMING_SOURCES := $(PROJECT_ROOT)/verify/reg_port_timing
# The port's clock gates run on the kit's own model of the gate cell.
REG_PORT_TIMING_CELL_MODELS := $(firstword $(wildcard $(ASAP7_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_*.v))
REG_PORT_TIMING_FILES := $(REG_PORT_TIMING_CELL_MODELS) \
    $(addprefix $(PROJECT_ROOT)/rtl/,lib/nlm_sync2.sv lib/nlm_clock_gate.sv top/nlm_reg_port.sv top/nlm_registers.sv) \
    $(REG_PORT_TIMING_SOURCES)/reg_port_timing_tb.sv

# Both wires take the func bound of the top's constraints unless a case or the command line sets them.
REG_PORT_TIMING_BOUND_PS := $(shell sed -n 's/^set sync_bound \([0-9][0-9]*\)$$/\1/p' $(TOP_SDC))
REG_PORT_TIMING_REQUEST_PS ?= $(REG_PORT_TIMING_BOUND_PS)
REG_PORT_TIMING_ACK_PS ?= $(REG_PORT_TIMING_BOUND_PS)

REG_PORT_TIMING_CASE ?=
ifneq ($(REG_PORT_TIMING_CASE),)
-include $(REG_PORT_TIMING_CASE)
endif
REG_PORT_TIMING_ROOT := $(BUILD_DIR)/checks/reg_port_timing
REG_PORT_TIMING_DIR := $(REG_PORT_TIMING_ROOT)/$(if $(REG_PORT_TIMING_CASE),case_$(basename $(notdir $(REG_PORT_TIMING_CASE))),final)

.PHONY: check-reg_port_timing check-reg_port_timing-cases
check-reg_port_timing:
	@test -z "$(REG_PORT_TIMING_CASE)" || test -f "$(REG_PORT_TIMING_CASE)" \
	    || { echo "reg_port_timing: FAIL (no case $(REG_PORT_TIMING_CASE))"; exit 1; }
	@test -n "$(REG_PORT_TIMING_REQUEST_PS)" && test -n "$(REG_PORT_TIMING_ACK_PS)" \
	    || { echo "reg_port_timing: FAIL (no sync_bound in $(TOP_SDC))"; exit 1; }
	@test -n "$(REG_PORT_TIMING_CELL_MODELS)" \
	    || { echo "reg_port_timing: FAIL (no cell models in $(ASAP7_DIR)/verilog/stdcell)"; exit 1; }
	@for file in $(REG_PORT_TIMING_FILES); do test -s $$file || { echo "reg_port_timing: FAIL (no $$file)"; exit 1; }; done
	@rm -rf $(REG_PORT_TIMING_DIR) && mkdir -p $(REG_PORT_TIMING_DIR)
	@echo "== reg_port_timing: request wire $(REG_PORT_TIMING_REQUEST_PS) ps, acknowledge wire $(REG_PORT_TIMING_ACK_PS) ps"
	-@cd $(REG_PORT_TIMING_DIR) && /usr/bin/time -f 'runtime %e s, %M kB' -o runtime.txt timeout $(REG_PORT_TIMING_TIMEOUT) \
	    $(POPPY) sim --timescale 1ps/1ps --seed $(REG_PORT_TIMING_SEED) --threads 1 --build-threads 1 \
	    --top reg_port_timing_tb $(REG_PORT_TIMING_FILES) +request_wire_ps=$(REG_PORT_TIMING_REQUEST_PS) \
	    +ack_wire_ps=$(REG_PORT_TIMING_ACK_PS) +passes=$(REG_PORT_TIMING_PASSES) > simulation.log 2>&1; \
	    echo $$? > status
	@cd $(REG_PORT_TIMING_DIR) && grep -E '^(request wire|reg_ack|phase|accesses|FAIL)' simulation.log | head -40; \
	    cat runtime.txt 2>/dev/null; \
	    status=$$(cat status); \
	    verdict=$$(grep '^reg_port_timing: ' simulation.log | tail -1); \
	    counts=$$(sed -n 's/^accesses: \([0-9]*\) of \([0-9]*\),.*/\1 \2/p' simulation.log | tail -1); \
	    if [ "$$status" != 0 ]; then echo "reg_port_timing: FAIL (the simulator exited $$status, see $(REG_PORT_TIMING_DIR)/simulation.log)"; exit 1; fi; \
	    if [ -z "$$verdict" ] || [ -z "$$counts" ]; then echo "reg_port_timing: FAIL (no verdict in $(REG_PORT_TIMING_DIR)/simulation.log)"; exit 1; fi; \
	    set -- $$counts; \
	    if [ "$$1" = 0 ] || [ "$$1" != "$$2" ]; then echo "reg_port_timing: FAIL ($$1 accesses of $$2)"; exit 1; fi; \
	    echo "$$verdict"; [ "$$verdict" = "reg_port_timing: pass" ]

# Every case of tests/cases/reg_port_timing must fail with the line that its "# expect:" comment gives;
# the target passes only when each does.
REG_PORT_TIMING_CASES ?= $(sort $(wildcard $(PROJECT_ROOT)/tests/cases/reg_port_timing/*.case))
check-reg_port_timing-cases:
	@test -n "$(REG_PORT_TIMING_CASES)" || { echo "reg_port_timing cases: FAIL (no case in tests/cases/reg_port_timing)"; exit 1; }
	@mkdir -p $(REG_PORT_TIMING_ROOT)
	@status=0; for case in $(REG_PORT_TIMING_CASES); do \
	    name=$$(basename $$case .case); \
	    log=$(REG_PORT_TIMING_ROOT)/case_$$name.log; \
	    expect=$$(sed -n 's/^# expect: //p' $$case); \
	    if [ -z "$$expect" ]; then echo "$$name: FAIL (no '# expect:' line)"; status=1; continue; fi; \
	    if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-reg_port_timing REG_PORT_TIMING_CASE=$$case > $$log 2>&1; then \
	        echo "$$name: FAIL (passed the check)"; status=1; \
	    elif grep -qF "$$expect" $$log && grep '^reg_port_timing: ' $$log | tail -1 | grep -q ': FAIL'; then \
	        echo "$$name: fails as it should, $$(grep '^reg_port_timing: ' $$log | tail -1)"; \
	        grep '^reg_ack rose' $$log; \
	    else \
	        grep '^reg_port_timing: ' $$log | tail -1; echo "$$name: FAIL (no line '$$expect' in $$log)"; status=1; \
	    fi; \
	done; \
	if [ $$status = 0 ]; then echo "reg_port_timing cases: pass"; else echo "reg_port_timing cases: FAIL"; fi; exit $$status
