# CONSTRAINT COVERAGE
# An endpoint without a check, or a port without a budget, stops the flow.
with_output_to_variable findings {check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock}
puts $findings
if {[regexp -nocase {warning|unconstrained|no clock|not clocked} $findings]} {
    error "constraint check: the constraints leave paths untimed"
}
puts "constraint check: every endpoint and port constrained"
