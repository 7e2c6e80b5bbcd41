# dlv_hit and dlv_thread swapped
s/(dlv_hit)/(swapped_port)/g
s/(dlv_thread)/(dlv_hit)/g
s/(swapped_port)/(dlv_thread)/g
