FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
BUILD ?= build
NUM_CORES ?= 8

export FLOW_HOME PDK_ROOT NUM_CORES

.PHONY: all
all: channel top

include flow/kit/kit.mk
include flow/zte_channel/zte_channel.mk
include flow/zte/zte.mk
include flow/zte/stage.mk
include flow/zte/eco_route.mk
include flow/zte/eco.mk
include flow/zte/margins.mk
include flow/zte/mend.mk
include flow/zte/trim.mk
include tests/ci.mk
include tests/flat.mk
include tests/sims.mk
include flow/signoff.mk
include flow/views.mk
