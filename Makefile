.PHONY: all macros check-withdrawn layout views signoff
all: synth

macros: build/macros/manifest.json
build/macros/manifest.json: scripts/make_macros.py
	python3 scripts/make_macros.py

check-withdrawn: build/macros/manifest.json
	python3 scripts/check_withdrawn.py build/macros $(wildcard build/synth/*/synth.v)

include tools/synth.mk
include tools/sim.mk
include checks.mk

ifeq ($(wildcard flow/flow.mk),)
layout views signoff:
	@echo "$@: the layout flow (flow/flow.mk) is not in this checkout" >&2; exit 1
endif
-include flow/flow.mk
