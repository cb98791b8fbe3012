# Misspell the drain acknowledge port in a hand-off SDC
s/\[get_ports {drain_ack}\]/[get_ports {drain_acknowledge}]/
