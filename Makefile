# Top-level make entry: unit targets come from mk/*.mk
BUILD ?= build
export BUILD

# A pool size other than the package's (POOL_BUFFERS=11) for the targets in
# POOL_TARGETS. Each size builds in folders of its own.
POOL_BUFFERS ?=
POOL_DEFINE := $(if $(POOL_BUFFERS),-DDALOA_POOL_BUFFERS=$(POOL_BUFFERS))
POOL_SUFFIX := $(if $(POOL_BUFFERS),-pool$(POOL_BUFFERS))
POOL_TARGETS := lint lint-icarus lint-writer sim-writer test-writer test-writer-faults ooc-writer \
  lint-resolve sim-resolve test-resolve test-top top-cases

# The other targets would quietly build the package's size.
ifneq ($(POOL_BUFFERS),)
ifneq ($(filter-out $(POOL_TARGETS),$(or $(MAKECMDGOALS),all)),)
$(error POOL_BUFFERS applies only to $(POOL_TARGETS))
endif
endif

.PHONY: all test lint clean
all: test

include $(sort $(wildcard mk/*.mk))

clean:
	rm -rf $(BUILD)/*
