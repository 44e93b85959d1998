# HCB build: RTL to GDS, hand-off views, sign-off
.PHONY: all
all: place

include mk/flow.mk
include mk/closure.mk
include mk/eco.mk
include mk/model.mk
include mk/check.mk
include mk/gatesim.mk
include mk/handoff.mk
include mk/signoff.mk
include mk/kit.mk
