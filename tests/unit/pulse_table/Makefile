ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/model/pulse_table
RTL := $(ROOT)/rtl/nopal_pulse_table.sv

.PHONY: all clean

all: $(BUILD)/one.ok $(BUILD)/two.ok

$(BUILD)/expected_1.hex: gen_vectors.py $(RTL)
	python3 gen_vectors.py $(BUILD)

$(BUILD)/%.ok: $(BUILD)/expected_1.hex tb_pulse_table.sv
	verilator --binary --timing -j 2 -Wno-fatal \
		-GNUM_COMPONENTS=$(if $(filter one,$*),1,2) \
		--Mdir $(BUILD)/obj_$* --top-module tb_pulse_table tb_pulse_table.sv $(RTL) >/dev/null
	$(BUILD)/obj_$*/Vtb_pulse_table +vectors=$(BUILD)/expected_$(if $(filter one,$*),1,2).hex
	touch $@

clean:
	rm -rf $(BUILD)
