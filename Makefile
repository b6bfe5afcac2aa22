include flow/flow.mk
include checks.mk

.DEFAULT_GOAL := place-top

.PHONY: synth-bank place-bank abstract-bank cts-bank grt-bank route-bank synth-top place-top

synth-bank: build/mlc_bank_lane/synth.v
place-bank: build/mlc_bank_lane/placed.odb
abstract-bank: $(BANK_VIEWS)
cts-bank: build/mlc_bank_lane/cts.odb
grt-bank: build/mlc_bank_lane/grt.odb
route-bank: build/mlc_bank_lane/routed.odb
synth-top: build/mlc_top/synth.v
place-top: build/mlc_top/placed.odb
