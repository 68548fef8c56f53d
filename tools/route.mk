# overflow of a level's last global route, from its log and its last congestion report: log, report. When the last
# route stores no congestion markers, the layout tool leaves an earlier route's markers in that report and says so
# in the log (GRT-1279), so the report counts only when the log does not say so after the report's command.
global_route_overflow = if awk '/-congestion_report_file/ { stale = 0 } /GRT-1279/ { stale = 1 } END { exit !stale }' $(1); \
	then echo "overflow 0"; \
	else cat /dev/null $$(ls $(2) 2>/dev/null) \
	  | awk '/congestion:/ { split($$NF, field, ":"); overflow += field[2] } END { print "overflow", overflow + 0 }'; fi
