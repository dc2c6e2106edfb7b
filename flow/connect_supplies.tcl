# cells added by repair and placement get their supply pins
global_connect
