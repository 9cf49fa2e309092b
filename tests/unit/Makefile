# ============================================================================
# Makefile : unit benches of the lane and shared units
# ============================================================================
ROOT     := $(abspath ../..)
BUILD    := $(ROOT)/build/lane
ICG      := $(ROOT)/rtl/mdet_icg.v $(ROOT)/tb/models/ICGx2_ASAP7_75t_L.v

# Simulator command
include $(ROOT)/tools/tools.mk
.DEFAULT_GOAL := unit

$(shell mkdir -p $(BUILD))

SEED     ?= 1
BATCHES  ?= 200

RTL_LANE := $(ROOT)/rtl/mdet_lane.v $(ROOT)/rtl/mdet_sorter.v $(ROOT)/rtl/mdet_enum.v \
            $(ROOT)/rtl/mdet_resid.v $(ROOT)/rtl/mdet_sram.v \
            $(ROOT)/rtl/models/fakeram7_64x256.v $(ICG)

.PHONY: unit sorter enum enum-fault lane unpack ahb llr

unit: sorter enum enum-fault lane unpack ahb llr

sorter:
	$(VERILATE) --top-module sorter_tb -Mdir $(BUILD)/sorter sorter_tb.sv $(ROOT)/rtl/mdet_sorter.v $(ICG)
	$(BUILD)/sorter/Vsorter_tb | tee $(BUILD)/sorter.log
	grep -q "^UNIT PASS" $(BUILD)/sorter.log

# The residual check (enum_residual_check.sv) is bound to the enumerator
# here and in the lane bench, where the lane's own bank rotation drives it.
# enum-fault pops the set that a root writes in the same cycle, once, and
# the check must refuse it.
enum:
	$(VERILATE) --top-module enum_tb -Mdir $(BUILD)/enum enum_tb.sv enum_residual_check.sv $(ROOT)/rtl/mdet_enum.v $(ICG)
	$(BUILD)/enum/Venum_tb | tee $(BUILD)/enum.log
	grep -q "^UNIT PASS" $(BUILD)/enum.log
	grep -q "^RESIDUAL CHECK PASS" $(BUILD)/enum.log

enum-fault: enum
	$(BUILD)/enum/Venum_tb +read_in_write > $(BUILD)/enum_fault.log
	grep -q "^RESIDUAL CHECK FAIL .*set [12] popped at level 1 in a cycle that writes its residual" $(BUILD)/enum_fault.log
	grep -q "^RESIDUAL CHECK FAIL .* 1 reads in a write cycle" $(BUILD)/enum_fault.log
	@echo "PASS residual check refuses a pop in the write cycle of its set"

# The vector, R column and pop queue checks are bound in the lane bench too,
# and each of its runs must give four PASS reports (two pop queues).
LANE_CHECKS := lane_vector_check.sv lane_column_check.sv resid_queue_check.sv

# Random power-up state and unknowns, so that a register judged before its
# valid bit shows. The second run resets the lane in mid-traffic.
lane:
	mkdir -p $(BUILD)/cases
	python3 lane_cases.py $(BUILD)/cases $(SEED) $(BATCHES)
	$(VERILATE) --x-initial unique --x-assign unique --top-module lane_tb -Mdir $(BUILD)/lane lane_tb.sv enum_residual_check.sv $(LANE_CHECKS) $(RTL_LANE)
	$(BUILD)/lane/Vlane_tb +verilator+rand+reset+2 +verilator+seed+$(SEED) +cases=$(BUILD)/cases +batches=$(BATCHES) | tee $(BUILD)/lane.log
	grep -q "^UNIT PASS" $(BUILD)/lane.log
	grep -q "^RESIDUAL CHECK PASS" $(BUILD)/lane.log
	test $$(grep -c "^\(VECTOR\|COLUMN\|QUEUE\) CHECK PASS" $(BUILD)/lane.log) -eq 4
	$(BUILD)/lane/Vlane_tb +verilator+rand+reset+2 +verilator+seed+$(SEED) +cases=$(BUILD)/cases +batches=$(BATCHES) +reset_at=2345 | tee $(BUILD)/lane_reset.log
	grep -q "^UNIT PASS" $(BUILD)/lane_reset.log
	grep -q "^RESIDUAL CHECK PASS" $(BUILD)/lane_reset.log
	test $$(grep -c "^\(VECTOR\|COLUMN\|QUEUE\) CHECK PASS" $(BUILD)/lane_reset.log) -eq 4

# Shared units, each against its own hand-worked cases
SHARED := $(ROOT)/rtl/mdet_sync.v $(ROOT)/rtl/mdet_rst_sync.v $(ROOT)/tb/models/AO22x1_ASAP7_75t_L.v

unpack:
	$(VERILATE) --timescale 1ns/1ps --top-module mdet_unpack_tb -Mdir $(BUILD)/unpack mdet_unpack_tb.sv \
	    $(ROOT)/rtl/mdet_unpack.v $(ROOT)/rtl/mdet_rfile.v $(SHARED)
	$(BUILD)/unpack/Vmdet_unpack_tb | tee $(BUILD)/unpack.log
	grep -q "^BENCH PASS" $(BUILD)/unpack.log

ahb:
	$(VERILATE) --timescale 1ns/1ps --top-module mdet_ahb_tb -Mdir $(BUILD)/ahb mdet_ahb_tb.sv $(ROOT)/rtl/mdet_ahb.v $(SHARED)
	$(BUILD)/ahb/Vmdet_ahb_tb | tee $(BUILD)/ahb.log
	grep -q "^BENCH PASS" $(BUILD)/ahb.log

llr:
	$(VERILATE) --timescale 1ns/1ps --top-module mdet_llr_tb -Mdir $(BUILD)/llr mdet_llr_tb.sv $(ROOT)/rtl/mdet_llr.v $(ICG)
	$(BUILD)/llr/Vmdet_llr_tb | tee $(BUILD)/llr.log
	grep -q "^BENCH PASS" $(BUILD)/llr.log
