# Documents generated from the layout

# PIN_ORDER_RUN must name the run that wrote the abstract, because the table quotes it.
PIN_ORDER_LEF ?= $(BANK_DIR)/abstract/trm_bank.lef
PIN_ORDER_RUN ?= bank-route-8

.PHONY: pin-order

pin-order:
	python3 scripts/spine_pin_order.py --lef $(PIN_ORDER_LEF) --run $(PIN_ORDER_RUN) --out doc/partition_pins.rst
