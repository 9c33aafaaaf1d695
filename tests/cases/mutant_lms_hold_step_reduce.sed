# LMS engine: a clipped frame in the release mode adapts with its own step
151s/slow_frame ? reduced_step(mu_near) : mu_near;/mu_near;/
152s/slow_frame ? reduced_step(mu_far) : mu_far;/mu_far;/
