# Timing model settings

# Time each input of a gate on its own, as sign-off's timer does
# By default laypnr times gate inputs that carry one signal as switching together, which made the
# packer's a22oi on m_tok_tready's hold path 33 ps faster than its Liberty table and put the slow
# model's hold figure 39 ps under the signed-off block's.
set_joint_inputs 0
puts "view_model: gate inputs timed one by one"
