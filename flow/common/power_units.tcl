# Units of the power breakdown, by level. Registers and SRAMs belong to units by name, and logic
# to the unit of the registers whose data inputs it drives, in the order given.

switch $design {
    scatter_tile {
        # The tap select multiplexers feed the lanes' sample registers, so they count there
        set power_units {
            "quarter-wave tables" {g_lane*.u_lane.sine* g_lane*.u_lane.cosine*}
            "tap line" {u_tap_line.*}
            "parameter chain" {u_param_chain.* apply_*}
            lanes {*}
        }
        set power_other_units {
            "scan and repair" {rebuffer* hold* fanout* input* output* load_slew* max_cap* split* wire* scan_*}
            "spare cells" {spare_*}
        }
        set power_sram_pattern RM_IHPSG13_*
    }
    scene_convolver {
        # The tiles' own power comes from the tile's breakdown of each instance
        set power_units {
            "delay line" {u_delay_line.*}
            "input stage" {u_input.*}
            feeders {u_feeder_*}
            transport {u_transport.*}
            "scene tables and loader" {u_control.u_tables.* u_control.u_loader.*}
            "output stage" {u_output.*}
            "control port" {u_control.*}
        }
        set power_other_units {
            "scan, reset and repair" {rebuffer* hold* fanout* input* output* load_slew* max_cap* split* wire* scan_* register_reset_* config_reset_* reset_*}
            "spare cells" {spare_*}
        }
        set power_sram_pattern RM_IHPSG13_*
    }
    default {
        error "power units: no units for $design"
    }
}
