# Speke-TSR build. Tool commands live in the includes under tools/.
SHELL        := /bin/bash
TOP          := speke_tsr
BUILD        := build
SIGNOFF_CFG  := signoff/$(TOP).toml

.PHONY: all ci signoff signoff-early signoff-design

all: place

-include tools/tools.mk
-include tools/sim.mk
-include flow/flow.mk
-include flow/route.mk

# SIGN-OFF
signoff-design:
	signoff run $(SIGNOFF_CFG) --only lock,design,bench --out $(BUILD)/signoff-design

