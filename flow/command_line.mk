# COMMAND-LINE VARIABLES
# A variable given on make's command line reaches synthesis and every flow call below it, and no
# stamp can tell which stage reads it, so its assignment joins every stage's stamp. A plain make
# after such a run redoes those stages again. The netlists and constraints that the Makefile
# passes down to the layout are left out, since the stamps hash their content.
PASSED_DOWN := PORT_NETLIST PORT_SDC TOP_NETLIST TOP_SDC
command_line_names = $(sort $(filter-out $(PASSED_DOWN),$(foreach name,$(.VARIABLES),$(if $(filter command,$(origin $(name))),$(name)))))

# Shell commands that print one line for each such variable, nothing without them.
command_line_text = $(foreach name,$(command_line_names),printf '%s\n' 'command line: $(name)=$(subst ','\'',$(value $(name)))';)
