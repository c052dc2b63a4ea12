# ============================================================================
# flow.sdc  Flow constraints of the top, functional mode with scan free
# ============================================================================

source $::env(DWF_ROOT)/constraints/dwf_top.func.sdc

# The flow leaves scan_en free so that repair also sees the shift paths
# (hold on every scan input and on the enable itself). The enable changes
# only at the 10 ns scan clock; the shift mode leaves it free as well and
# times its setup and hold there, with the 5 ns port budget, so its setup is
# not timed at the functional period.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

# Hold on the ingress ports is repaired as if their registers were clocked
# at the late edge of sign-off's 47 ps window around the mean arrival. In
# run 015 these registers came up to 87 ps after the reference register at
# FF once routed, and hold missed by 27.7 ps where global route had left
# +10.0 ps.
set_input_delay {*}$core_outside -min -47 [get_ports {ingress_data[*] ingress_first ingress_valid}]
