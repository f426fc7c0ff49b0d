# Motion statistics engine: RTL, verification, implementation and sign-off
SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD ?= build
PYTHON ?= python3
THREADS ?= 8

export TMPDIR := /tmp

help:
	@echo "targets: model cases sim test flow signoff (see README)"

include $(sort $(wildcard mk/*.mk))
