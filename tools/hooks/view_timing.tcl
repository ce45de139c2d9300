# Timing of the written views

# Time the inputs of a gate one by one, as the sign-off timer does. The
# router's timer otherwise counts gate inputs that carry one net as switching
# together, which no arc of the kit's Liberty describes, and the top's views
# came out up to 10.8 ps tighter than the sign-off timer's figures.
set_joint_inputs 0
