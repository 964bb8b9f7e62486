# Jackdaw-PRC

SHELL := /bin/bash
THREADS ?= 8

.PHONY: all model cases bench four-state ci clean

all: place

# reference model and vectors
model:
	python3 model/test_model.py

cases:
	python3 model/gen_cases.py

# bench on the RTL through the sign-off command
bench:
	signoff run signoff/jackdaw_prc.toml --only lock,design,bench -j $(THREADS) --out build/signoff/bench

# four-state reset check in Icarus
four-state:
	bash scripts/four_state.sh

-include flow/flow.mk

ci:
	bash .ci/run

clean:
	rm -rf build/jackdaw_prc build/signoff
