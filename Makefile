SHELL := /bin/bash
.DEFAULT_GOAL := ci-flow
.DELETE_ON_ERROR:
.PHONY: FORCE ci-flow
FORCE:

SDC_HELPER_DIR := /opt/signoff

include tools/tools.mk
include flow/tile/rules.mk
-include flow/top/rules.mk
-include checks/rules.mk

ci-flow: place-tile equiv-tile check-tile
