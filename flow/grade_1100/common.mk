# ---------------------------------------------------------------------------
# common.mk
# 1.1 GHz grade: clock period and threshold flavours
# ---------------------------------------------------------------------------

# clk period in ps, which the constraints read in func mode
CLK_PERIOD_PS := 909

# Settings that the grade exports to its stage scripts, which a make of
# release 1.1's own stages must not inherit
GRADE_EXPORTS := CLK_PERIOD_PS

# SLVT joins the libraries for the paths that need it. Fillers come in
# every flavour, because the filler placer matches each cell's implant.
VTS := L R SL

GRADE_SETTINGS := CLK_PERIOD_PS

export $(GRADE_EXPORTS)
