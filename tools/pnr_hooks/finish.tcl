# Opens, dead ends and rings of wire after fill. A ring within one net is neither
# an open nor a short, so the count is printed and does not stop the flow.
puts "FINAL wiring faults [check_wiring -verbose]"
