# SPARE GROUPS
# Checks of the spare database. The DEF and netlist are no prerequisites, so that a
# check never starts a layout stage; a missing file makes the check exit 2.
SPARE_DIR ?= $(BUILD)/spare
SPARE_ROUTED_DEF ?= $(SPARE_DIR)/15_spare.def
SPARE_NETLIST ?= $(SPARE_DIR)/15_spare.v
SPARE_GDS ?= $(SPARE_DIR)/$(TOP).gds

# Limits of the plan, in um along rows and columns
SPARE_REACH_LIMIT := 25
SPARE_ANCHOR_LIMIT := 10

.PHONY: spare-reach spare-leaf spare-picture

# REACH, MIX AND CONNECTIONS
# make spare-reach SPARE_REACH_DEF=FILE checks another DEF, such as the metal change's.
SPARE_REACH_DEF ?= $(SPARE_ROUTED_DEF)

spare-reach:
	python3 checks/spare_reach.py $(SPARE_REACH_DEF) $(addprefix --lef ,$(CHECK_LEFS)) \
		--reach $(SPARE_REACH_LIMIT) --anchor $(SPARE_ANCHOR_LIMIT)

# CLOCK LEAVES OF THE SPARE FLOPS
# make spare-leaf SPARE_USED_NETLIST=FILE also lists the spares that FILE uses and
# writes their names to SPARE_USED_LIST for the picture.
SPARE_LEAF_NETLIST ?= $(SPARE_NETLIST)
SPARE_USED_NETLIST ?=
SPARE_USED_LIST ?= $(if $(SPARE_USED_NETLIST),$(dir $(SPARE_USED_NETLIST))spare_used.txt)

spare-leaf:
	python3 checks/spare_leaf.py $(SPARE_LEAF_NETLIST) $(addprefix --lef ,$(CHECK_LEFS)) \
		$(if $(SPARE_USED_NETLIST),--used $(SPARE_USED_NETLIST) --used-list $(SPARE_USED_LIST))

# PICTURE OF THE GROUPS
# make spare-picture SPARE_USED_LIST=FILE SPARE_PICTURE_GDS=FILE SPARE_GROUPS_PICTURE=FILE
# draws another GDS, such as the metal change's, with the spares that it uses marked.
SPARE_PICTURE_GDS ?= $(SPARE_GDS)
SPARE_PICTURE_DEF ?= $(SPARE_ROUTED_DEF)
SPARE_GROUPS_PICTURE ?= $(SPARE_DIR)/$(TOP)_spare_groups.png

$(SPARE_GROUPS_PICTURE): $(SPARE_PICTURE_GDS) $(SPARE_PICTURE_DEF) $(SPARE_USED_LIST) eco/spare_picture.py
	env QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) eco/spare_picture.py --gds $(SPARE_PICTURE_GDS) \
		--def $(SPARE_PICTURE_DEF) $(addprefix --lef ,$(CHECK_LEFS)) $(if $(SPARE_USED_LIST),--used $(SPARE_USED_LIST)) \
		--out $@ > $(@D)/spare_picture.log 2>&1 || { tail -n 20 $(@D)/spare_picture.log; exit 1; }
	@tail -n 1 $(@D)/spare_picture.log

spare-picture: $(SPARE_GROUPS_PICTURE)
