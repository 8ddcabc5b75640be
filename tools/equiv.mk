# equivalence of a level's last netlist with its RTL, by the wrapper equiv

EQUIV_THREADS ?= 4
EQUIV_WALL_S ?= 1800

# $(1) design JSON, $(2) netlist, $(3) stages of the level's synthesis, $(4) libraries of cells, macros and
# boxes, $(5) black-box modules, $(6) outputs left out, $(7) inputs held, as NAME=VALUE, $(8) work folder
equiv_run = EQUIV_LIBS="$(4)" EQUIV_BLACKBOX="$(5)" EQUIV_REMOVED_PORTS="$(6)" EQUIV_CONSTANTS="$(7)" \
  EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL_S=$(EQUIV_WALL_S) \
  $(TOOLS_DIR)/equiv $(1) $(2) $(3) $(8)
