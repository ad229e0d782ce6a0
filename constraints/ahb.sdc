# AHB-Lite slave on the fabric clock

set fabric_clock [at_mean_arrival hclk]

# Transfers
set_input_delay {*}$fabric_clock -max 10.0 [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set_input_delay {*}$fabric_clock -min 0.0 [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set_output_delay {*}$fabric_clock -max 9.0 [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp ahb_irq}]
set_output_delay {*}$fabric_clock -min 0.0 [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp ahb_irq}]

# The fabric releases hresetn on an hclk edge, so recovery and removal at the AHB registers see the same budget as its data
set_input_delay {*}$fabric_clock -max 10.0 [get_ports hresetn]
set_input_delay {*}$fabric_clock -min 0.0 [get_ports hresetn]
