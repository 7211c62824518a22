#!/bin/sh
# Route sessions of the ECO stage: eco_route.sh OPENROAD-COMMAND...
# The first session routes the func session's database (eco_edit). A session that the router stops with
# DRT-1231 saves eco_retry and exits with status 3; the next session starts from eco_retry. Any other
# status ends the stage with it, and a fourth stop on DRT-1231 fails the stage.
from=eco_edit
for session in 1 2 3 4; do
  echo "ECO: route session $session"
  ECO_ROUTE_FROM=$from "$@" "$FLOW_DIR/eco_route.tcl"
  status=$?
  [ "$status" -eq 3 ] || exit "$status"
  from=eco_retry
done
echo "ECO: the router stopped with DRT-1231 in four sessions"
exit 1
