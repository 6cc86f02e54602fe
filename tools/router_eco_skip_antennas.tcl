# Scratch routing of the ECO stage's antenna case (make eco-antenna): the
# router's cure of antenna violations is left out, so that the long net of
# tests/cases/eco_antenna reaches the stage's antenna check as routed.
set ::eco_route_args {-skip_antennas}
