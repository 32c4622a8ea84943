# Port groups of rxdsp as the interface and integration documents give them, for the checks of the hand-off views

# Clocks by mode: period, setup and hold uncertainty
set interface_clocks {
    func  {dsp_clk {6.4 0.19 0.05} cfg_clk {40.0 1.2 0.05}}
    shift {dsp_clk {40.0 0.19 0.05} cfg_clk {40.0 1.2 0.05}}
}

# Group: ports, direction, clock, edge, pin layer, load in pF, and the outside budget by mode in ns.
# A budget of "bound" marks ports that mission mode bounds to one dsp_clk period (6.4 ns, without clock latency)
# instead of giving them a budget, and "-" ports that no budget applies to.
set interface_groups {
    afe_in   {{afe_adc_data* afe_adc_strobe}            in  dsp_clk west  Metal3 {}    {func 4.2  shift 16.0}}
    afe_out  {{afe_pga_gain* afe_slicer_error* afe_error_valid} out dsp_clk west Metal3 0.040 {func 4.2 shift 16.0}}
    pcs_in   {{pcs_tx_symbol* pcs_tx_valid}             in  dsp_clk east  Metal3 {}    {func 2.9  shift 16.0}}
    pcs_out  {{pcs_rx_decision* pcs_rx_valid}           out dsp_clk east  Metal3 0.020 {func 2.9  shift 16.0}}
    cfg_in   {{cfg_req cfg_write cfg_addr* cfg_wdata*}  in  cfg_clk north Metal4 {}    {func 16.0 shift 16.0}}
    cfg_out  {{cfg_ack cfg_rdata*}                      out cfg_clk north Metal4 0.020 {func 16.0 shift 16.0}}
    scan_in  {{scan_in*}                                in  dsp_clk north Metal4 {}    {func bound shift 16.0}}
    scan_out {{scan_out*}                               out dsp_clk north Metal4 0.020 {func bound shift 16.0}}
    dsp_rst  {{dsp_rst_n}                               in  dsp_clk north Metal4 {}    {func bound shift 16.0}}
    cfg_rst  {{cfg_rst_n}                               in  cfg_clk north Metal4 {}    {func bound shift 16.0}}
    test     {{scan_en scan_mode}                       in  {}      north Metal4 {}    {func - shift -}}
    clocks   {{dsp_clk cfg_clk}                         in  {}      north Metal4 {}    {func - shift -}}
}
set interface_driver {sg13g2_buf_4 X}

# The group of a port name, or "" for none
proc interface_group {port} {
    foreach {group fields} $::interface_groups {
        foreach pattern [lindex $fields 0] {
            if {[string match $pattern $port]} { return $group }
        }
    }
    return ""
}

proc interface_field {group field} {
    set at [lsearch -exact {ports direction clock edge layer load budget} $field]
    lindex [dict get $::interface_groups $group] $at
}
