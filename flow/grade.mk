# Speed grade that synthesis and the layout are built for: the core clock
# period in ns that constraints/wcp_func.sdc reads. The layout is closed at
# the 125 MHz grade, the stricter of the two, and the 100 MHz grade is judged
# on the same layout (make CORE_PERIOD_NS=10 for a tool run at that grade).
export CORE_PERIOD_NS ?= 8
