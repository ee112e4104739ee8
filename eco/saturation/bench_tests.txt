# Bench runs that the release 1.1 design adds to the list of designs/scene_convolver.json
+test=saturation
