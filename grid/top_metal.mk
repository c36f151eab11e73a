# ---------------------------------------------------------------------------
# top_metal.mk   Width, spacing and density checks of the top metals
# ---------------------------------------------------------------------------

TOP_METAL_GDS     ?= $(or $(BUILD),build)/eco/final.gds
TOP_METAL_BUILD   ?= $(or $(BUILD),build)/topmetal
TOP_METAL_LEF     ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
TOP_METAL_THREADS ?= 4
TOP_METAL_PYTHON  ?= $(or $(PYTHON_EXE),$(PYTHON),python3)
TOP_METAL          = $(TOP_METAL_PYTHON) grid/top_metal.py

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

# The layout is not a prerequisite, so that a check never starts a layout
# build. The script fails on a missing or unreadable file.
.PHONY: top-metal-check top-metal-density top-metal-bad

# Widest shape against Slt.c, width and space against TM1.a, TM1.b, TM2.a
# and TM2.b, and the project's TM2.bR check
top-metal-check:
	$(TOP_METAL) check --gds $(TOP_METAL_GDS)

# The kit's TM1.c, TM1.d, TM2.c and TM2.d on the layout, and the technology
# LEF's density windows
top-metal-density:
	mkdir -p $(TOP_METAL_BUILD)/density
	$(TOP_METAL) density --gds $(TOP_METAL_GDS) --lef $(TOP_METAL_LEF) \
	    --work $(TOP_METAL_BUILD)/density --threads $(TOP_METAL_THREADS)

# ---------------------------------------------------------------------------
# Bad input
# ---------------------------------------------------------------------------

# A TopMetal2 box of 31 x 100 um is added across the line nearest the die
# centre, and the check must fail on its width.
TOP_METAL_BAD := $(TOP_METAL_BUILD)/wide

top-metal-bad:
	mkdir -p $(TOP_METAL_BAD)
	$(TOP_METAL) add-box --gds $(TOP_METAL_GDS) --out $(TOP_METAL_BAD)/wide.gds \
	    --layer 134/0 --size 31x100
	@$(call finding,$(TOP_METAL) check --gds $(TOP_METAL_BAD)/wide.gds,$(TOP_METAL_BAD)/check,TopMetal2 box of 31 um)
	@grep -q "^FAIL TopMetal2 wider than 30.0 um (Slt.c)" $(TOP_METAL_BAD)/check.log \
	    || { echo "the check did not fail on the width of the box"; exit 1; }
