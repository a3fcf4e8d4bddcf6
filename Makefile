# rma_engine build

SHELL := /bin/bash
export TMPDIR ?= /tmp

SIGNOFF_CONFIG := signoff/rma_engine.toml
THREADS ?= 8

.PHONY: all test bench-signoff mutants lint clean

all: test

# CI entry point
test: bench-signoff place check-floorplan early

# Run the bench, design and lock checks
bench-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants -j $(THREADS) --out build/signoff/function

# Lint the RTL
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Irtl --top-module rma_engine rtl/*.v

clean:
	rm -rf build/*

include $(wildcard mk/*.mk)
