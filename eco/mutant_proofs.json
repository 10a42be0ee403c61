[
  {
    "name": "107",
    "role": "mutant",
    "unit": "pmc_vfilter",
    "change": "build/eco/source/rtl/pmc_vfilter.sv:157, row_first_h1 stuck at 1 in 'row_valid_h1 & row_first_h1' of g_column[2]",
    "mutation": {
      "select": "t:$and a:src=*pmc_vfilter.sv:157* %i w:g_column?2?.u_column.u_gate_pass.enable %ci1 %i",
      "mode": "const1",
      "port": "B",
      "bit": 0
    },
    "hold": {
      "scan_en": "1'b0"
    },
    "expose": [
      "g_column?2?.u_column.mode_next",
      "g_column?2?.u_column.forward_next",
      "g_column?2?.u_column.backward_next",
      "g_column?2?.u_column.mode_h2",
      "g_column?2?.u_column.forward_h2",
      "g_column?2?.u_column.luma_backward_h2",
      "g_column?2?.u_column.chroma_backward_h2"
    ],
    "environment": {
      "file": "tests/proofs/vfilter_environment.sv",
      "module": "vfilter_environment",
      "connect": {
        "mode_next": "g_column[2].u_column.mode_next",
        "forward_next": "g_column[2].u_column.forward_next",
        "backward_next": "g_column[2].u_column.backward_next",
        "mode_h2": "g_column[2].u_column.mode_h2",
        "forward_h2": "g_column[2].u_column.forward_h2",
        "luma_backward_h2": "g_column[2].u_column.luma_backward_h2",
        "chroma_backward_h2": "g_column[2].u_column.chroma_backward_h2"
      }
    },
    "claim": "no port or register of pmc_vfilter changes",
    "method": "correspondence"
  },
  {
    "name": "107-environment",
    "role": "property",
    "unit": "prattle_mc",
    "change": "the vertical filter's inputs keep the pass of column 2 between first rows",
    "clock": "core_clk",
    "reset": "core_reset",
    "cut": [
      "u_core_reset",
      "u_apb",
      "u_apb_reset",
      "u_core_reset_apb",
      "u_config",
      "u_cmd_queue",
      "u_address",
      "u_ref_cache",
      "u_axi_read",
      "u_axi_reset",
      "u_weighted",
      "u_output"
    ],
    "hold": {
      "scan_en": "1'b0"
    },
    "expose": [
      "core_reset",
      "row_valid_h1",
      "row_first_h1",
      "row_component_h1",
      "u_vfilter.g_column?2?.u_column.mode_next",
      "u_vfilter.g_column?2?.u_column.forward_next",
      "u_vfilter.g_column?2?.u_column.backward_next",
      "u_vfilter.g_column?2?.u_column.mode_h2",
      "u_vfilter.g_column?2?.u_column.forward_h2",
      "u_vfilter.g_column?2?.u_column.luma_backward_h2",
      "u_vfilter.g_column?2?.u_column.chroma_backward_h2"
    ],
    "check_environment": true,
    "environment": {
      "file": "tests/proofs/vfilter_environment.sv",
      "module": "vfilter_environment",
      "connect": {
        "mode_next": "u_vfilter.g_column[2].u_column.mode_next",
        "forward_next": "u_vfilter.g_column[2].u_column.forward_next",
        "backward_next": "u_vfilter.g_column[2].u_column.backward_next",
        "mode_h2": "u_vfilter.g_column[2].u_column.mode_h2",
        "forward_h2": "u_vfilter.g_column[2].u_column.forward_h2",
        "luma_backward_h2": "u_vfilter.g_column[2].u_column.luma_backward_h2",
        "chroma_backward_h2": "u_vfilter.g_column[2].u_column.chroma_backward_h2"
      }
    },
    "claim": "the design keeps what the proof of 107 assumes",
    "engines": [
      "abc pdr"
    ]
  },
  {
    "name": "27",
    "role": "mutant",
    "unit": "pmc_ref_cache",
    "change": "build/eco/source/rtl/pmc_ref_cache.sv:63, filling[1] stuck at 0 in '~filling' of evictable",
    "mutation": {
      "select": "t:$not a:src=*pmc_ref_cache.sv:63* %i w:filling %co1 %i",
      "mode": "const0",
      "port": "A",
      "bit": 1
    },
    "hold": {
      "scan_en": "1'b0"
    },
    "method": "correspondence",
    "claim": "no port or register of pmc_ref_cache changes",
    "expose": [
      "pinned"
    ],
    "environment": {
      "file": "tests/proofs/ref_cache_evictable.sv",
      "module": "ref_cache_evictable",
      "connect": {
        "filling": "filling.q"
      }
    }
  },
  {
    "name": "27-cache",
    "role": "property",
    "unit": "pmc_ref_cache",
    "change": "the rule of 27 follows from the sequencer's order of loads, issues and releases",
    "hold": {
      "scan_en": "1'b0"
    },
    "expose": [
      "filling",
      "pinned",
      "pin[0]",
      "pin[1]",
      "context_loaded[0]",
      "context_loaded[1]",
      "context_taken[0]",
      "context_taken[1]",
      "context_resolved[0]",
      "context_resolved[1]",
      "job_valid",
      "job_context",
      "job_row",
      "job_rows_m1",
      "job_single",
      "take_pointer",
      "g_context[0].stored_line_y_count_m1",
      "g_context[1].stored_line_y_count_m1",
      "g_context[0].g_map[4].stored_left",
      "g_context[0].g_map[3].stored_left",
      "g_context[0].g_map[2].stored_left",
      "g_context[0].g_map[1].stored_left",
      "g_context[0].g_map[0].stored_left",
      "g_context[0].g_map[4].stored_right",
      "g_context[0].g_map[3].stored_right",
      "g_context[0].g_map[2].stored_right",
      "g_context[0].g_map[1].stored_right",
      "g_context[0].g_map[0].stored_right",
      "g_context[1].g_map[4].stored_left",
      "g_context[1].g_map[3].stored_left",
      "g_context[1].g_map[2].stored_left",
      "g_context[1].g_map[1].stored_left",
      "g_context[1].g_map[0].stored_left",
      "g_context[1].g_map[4].stored_right",
      "g_context[1].g_map[3].stored_right",
      "g_context[1].g_map[2].stored_right",
      "g_context[1].g_map[1].stored_right",
      "g_context[1].g_map[0].stored_right",
      "left_done",
      "right_done",
      "g_context[0].stored_line_x_left",
      "g_context[0].stored_line_x_right",
      "g_context[1].stored_line_x_left",
      "g_context[1].stored_line_x_right"
    ],
    "check_environment": true,
    "engines": [
      "smtbmc yices"
    ],
    "environment": {
      "file": "tests/proofs/ref_cache_evictable.sv",
      "module": "ref_cache_evictable_ports",
      "connect": {
        "pin_0": "pin[0]",
        "pin_1": "pin[1]",
        "loaded_0": "context_loaded[0]",
        "loaded_1": "context_loaded[1]",
        "taken_0": "context_taken[0]",
        "taken_1": "context_taken[1]",
        "resolved_0": "context_resolved[0]",
        "resolved_1": "context_resolved[1]",
        "stored_count_0": "g_context[0].stored_line_y_count_m1",
        "stored_count_1": "g_context[1].stored_line_y_count_m1",
        "map_left_0": [
          "g_context[0].g_map[4].stored_left",
          "g_context[0].g_map[3].stored_left",
          "g_context[0].g_map[2].stored_left",
          "g_context[0].g_map[1].stored_left",
          "g_context[0].g_map[0].stored_left"
        ],
        "map_right_0": [
          "g_context[0].g_map[4].stored_right",
          "g_context[0].g_map[3].stored_right",
          "g_context[0].g_map[2].stored_right",
          "g_context[0].g_map[1].stored_right",
          "g_context[0].g_map[0].stored_right"
        ],
        "map_left_1": [
          "g_context[1].g_map[4].stored_left",
          "g_context[1].g_map[3].stored_left",
          "g_context[1].g_map[2].stored_left",
          "g_context[1].g_map[1].stored_left",
          "g_context[1].g_map[0].stored_left"
        ],
        "map_right_1": [
          "g_context[1].g_map[4].stored_right",
          "g_context[1].g_map[3].stored_right",
          "g_context[1].g_map[2].stored_right",
          "g_context[1].g_map[1].stored_right",
          "g_context[1].g_map[0].stored_right"
        ],
        "stored_left_0": "g_context[0].stored_line_x_left",
        "stored_right_0": "g_context[0].stored_line_x_right",
        "stored_left_1": "g_context[1].stored_line_x_left",
        "stored_right_1": "g_context[1].stored_line_x_right"
      }
    },
    "claim": "the cache keeps the rule of 27 under the sequencer's port rules",
    "depth": 4
  },
  {
    "name": "22",
    "role": "mutant",
    "unit": "pmc_ref_cache",
    "change": "build/eco/source/rtl/pmc_ref_cache.sv:259, bit 0 of the constant address inverted in the memwr_v2 cell that clears context_loaded[1] on a release",
    "mutation": {
      "select": "t:$memwr_v2 r:MEMID=\\\\context_loaded %i r:PORTID=5 %i",
      "mode": "inv",
      "port": "ADDR",
      "bit": 0
    },
    "hold": {
      "scan_en": "1'b0"
    },
    "method": "correspondence",
    "separate": [
      "context_loaded[0]",
      "context_loaded[1]"
    ],
    "environment": {
      "file": "tests/proofs/ref_cache_release.sv",
      "module": "ref_cache_loaded_relation",
      "connect": {
        "original_loaded_0": "original:context_loaded[0].q",
        "original_loaded_1": "original:context_loaded[1].q",
        "mutant_loaded_0": "mutant:context_loaded[0].q",
        "mutant_loaded_1": "mutant:context_loaded[1].q",
        "taken_0": "context_taken[0].q",
        "taken_1": "context_taken[1].q",
        "original_loaded_0_next": "original:context_loaded[0].d",
        "original_loaded_1_next": "original:context_loaded[1].d",
        "mutant_loaded_0_next": "mutant:context_loaded[0].d",
        "mutant_loaded_1_next": "mutant:context_loaded[1].d",
        "taken_0_next": "context_taken[0].d",
        "taken_1_next": "context_taken[1].d"
      }
    },
    "claim": "no port of pmc_ref_cache changes, and the copies agree on every register but the loaded flags, which agree on a context waiting to be taken"
  },
  {
    "name": "22-cache",
    "role": "property",
    "unit": "pmc_ref_cache",
    "change": "the release rule of 22 follows from the sequencer's order of loads, issues and releases",
    "hold": {
      "scan_en": "1'b0"
    },
    "expose": [
      "context_loaded[0]",
      "context_loaded[1]",
      "context_taken[0]",
      "context_taken[1]",
      "context_resolved[0]",
      "context_resolved[1]",
      "job_valid",
      "job_context",
      "job_row",
      "job_rows_m1",
      "take_pointer",
      "g_context[0].stored_line_y_count_m1",
      "g_context[1].stored_line_y_count_m1"
    ],
    "check_environment": true,
    "engines": [
      "smtbmc yices"
    ],
    "environment": {
      "file": "tests/proofs/ref_cache_release.sv",
      "module": "ref_cache_release_ports",
      "connect": {
        "loaded_0": "context_loaded[0]",
        "loaded_1": "context_loaded[1]",
        "taken_0": "context_taken[0]",
        "taken_1": "context_taken[1]",
        "resolved_0": "context_resolved[0]",
        "resolved_1": "context_resolved[1]",
        "stored_count_0": "g_context[0].stored_line_y_count_m1",
        "stored_count_1": "g_context[1].stored_line_y_count_m1"
      }
    },
    "claim": "the cache keeps the rule of 22 under the sequencer's port rules",
    "depth": 4
  },
  {
    "name": "sequencer-order",
    "role": "property",
    "unit": "prattle_mc",
    "change": "the sequencer loads, issues and releases contexts in the order that 22-cache and 27-cache assume",
    "clock": "core_clk",
    "reset": "core_reset",
    "cut": [
      "u_core_reset",
      "u_apb",
      "u_apb_reset",
      "u_core_reset_apb",
      "u_axi_read",
      "u_axi_reset",
      "u_ref_cache",
      "u_aligner",
      "u_hfilter",
      "u_vfilter",
      "u_weighted",
      "u_output"
    ],
    "hold": {
      "scan_en": "1'b0"
    },
    "expose": [
      "core_reset",
      "context_load",
      "context_load_index",
      "load_line_y_count_m1",
      "context_release",
      "context_release_index",
      "row_issue",
      "lookup_context",
      "lookup_line_offset",
      "lookup_present",
      "apb_request",
      "apb_request_write",
      "apb_request_address",
      "apb_request_wdata"
    ],
    "check_environment": true,
    "engines": [
      "abc pdr"
    ],
    "environment": [
      {
        "file": "tests/proofs/ref_cache_release.sv",
        "module": "release_port_rules",
        "connect": {
          "clk": "core_clk",
          "reset": "core_reset"
        },
        "check": 2
      },
      {
        "file": "tests/proofs/apb_pace.sv",
        "module": "apb_pace",
        "check": 0,
        "connect": {
          "clk": "core_clk"
        }
      }
    ],
    "claim": "the sequencer keeps the order rules"
  },
  {
    "name": "picture-size",
    "role": "property",
    "unit": "prattle_mc",
    "change": "the picture size stays put while a context is valid or being loaded",
    "clock": "core_clk",
    "reset": "core_reset",
    "cut": [
      "u_core_reset",
      "u_apb",
      "u_apb_reset",
      "u_core_reset_apb",
      "u_axi_read",
      "u_axi_reset",
      "u_ref_cache",
      "u_aligner",
      "u_hfilter",
      "u_vfilter",
      "u_weighted",
      "u_output"
    ],
    "hold": {
      "scan_en": "1'b0"
    },
    "expose": [
      "core_reset",
      "context_load",
      "u_config.config_pic_width_m1",
      "u_config.config_pic_height_m1",
      "u_sequencer.context_valid[0]",
      "u_sequencer.context_valid[1]",
      "apb_request",
      "apb_request_write",
      "apb_request_address",
      "apb_request_wdata"
    ],
    "check_environment": true,
    "engines": [
      "abc pdr"
    ],
    "environment": [
      {
        "file": "tests/proofs/picture_size_stable.sv",
        "module": "picture_size_stable",
        "connect": {
          "clk": "core_clk",
          "reset": "core_reset",
          "width_m1": "u_config.config_pic_width_m1",
          "height_m1": "u_config.config_pic_height_m1",
          "valid_0": "u_sequencer.context_valid[0]",
          "valid_1": "u_sequencer.context_valid[1]"
        }
      },
      {
        "file": "tests/proofs/apb_pace.sv",
        "module": "apb_pace",
        "check": 0,
        "connect": {
          "clk": "core_clk"
        }
      }
    ],
    "claim": "the configuration keeps the picture size while contexts are in use"
  },
  {
    "name": "address-rows",
    "role": "property",
    "unit": "prattle_mc",
    "change": "the window's bottom row lies 14 or 10 rows below its top row while a group waits",
    "clock": "core_clk",
    "reset": "core_reset",
    "cut": [
      "u_core_reset",
      "u_apb",
      "u_apb_reset",
      "u_core_reset_apb",
      "u_axi_read",
      "u_axi_reset",
      "u_ref_cache",
      "u_aligner",
      "u_hfilter",
      "u_vfilter",
      "u_weighted",
      "u_output"
    ],
    "hold": {
      "scan_en": "1'b0"
    },
    "expose": [
      "core_reset",
      "head_valid",
      "tile_tall",
      "tile_row_top",
      "u_address.row_bottom",
      "u_sequencer.geometry_valid",
      "apb_request",
      "apb_request_write",
      "apb_request_address",
      "apb_request_wdata",
      "u_sequencer.walk_tile_x",
      "u_sequencer.walk_tile_y",
      "u_sequencer.walk_list",
      "tile_window_left",
      "u_address.window_right",
      "tile_line_x_left",
      "tile_line_x_right",
      "tile_even_right"
    ],
    "check_environment": true,
    "engines": [
      "smtbmc yices"
    ],
    "environment": [
      {
        "file": "tests/proofs/address_rows.sv",
        "module": "address_rows",
        "connect": {
          "row_bottom": "u_address.row_bottom",
          "geometry_valid": "u_sequencer.geometry_valid",
          "walk_tile_x": "u_sequencer.walk_tile_x",
          "walk_tile_y": "u_sequencer.walk_tile_y",
          "walk_list": "u_sequencer.walk_list",
          "window_right": "u_address.window_right"
        }
      },
      {
        "file": "tests/proofs/apb_pace.sv",
        "module": "apb_pace",
        "check": 0,
        "connect": {
          "clk": "core_clk"
        }
      }
    ],
    "claim": "the address unit keeps the luma rows of a group",
    "depth": 3
  },
  {
    "name": "22-sequencer",
    "role": "property",
    "unit": "prattle_mc",
    "change": "a context is released only after a row at its last line offset has issued, and spans at most five line rows",
    "clock": "core_clk",
    "reset": "core_reset",
    "cut": [
      "u_core_reset",
      "u_apb",
      "u_apb_reset",
      "u_core_reset_apb",
      "u_axi_read",
      "u_axi_reset",
      "u_ref_cache",
      "u_aligner",
      "u_hfilter",
      "u_vfilter",
      "u_weighted",
      "u_output"
    ],
    "hold": {
      "scan_en": "1'b0"
    },
    "expose": [
      "core_reset",
      "context_load",
      "context_load_index",
      "load_line_y_count_m1",
      "context_release",
      "context_release_index",
      "row_issue",
      "lookup_context",
      "lookup_line_offset",
      "lookup_present",
      "apb_request",
      "apb_request_write",
      "apb_request_address",
      "apb_request_wdata",
      "u_config.config_pic_width_m1",
      "u_config.config_pic_height_m1",
      "u_sequencer.context_valid[0]",
      "u_sequencer.context_valid[1]",
      "u_sequencer.count_context",
      "u_sequencer.count_component",
      "u_sequencer.count_row",
      "row_y",
      "u_sequencer.stage_a_valid",
      "u_sequencer.stage_a_group_end",
      "u_sequencer.g_context[0].stored_row_top",
      "u_sequencer.g_context[1].stored_row_top",
      "u_sequencer.g_context[0].stored_tall",
      "u_sequencer.g_context[1].stored_tall",
      "u_sequencer.g_context[0].stored_line_y_first",
      "u_sequencer.g_context[1].stored_line_y_first",
      "lookup_component",
      "head_valid",
      "tile_tall",
      "tile_row_top",
      "u_address.row_bottom",
      "u_sequencer.geometry_valid",
      "u_sequencer.walk_tile_x",
      "u_sequencer.walk_tile_y",
      "u_sequencer.walk_list",
      "tile_window_left",
      "u_address.window_right",
      "tile_line_x_left",
      "tile_line_x_right",
      "tile_even_right"
    ],
    "check_environment": true,
    "engines": [
      "smtbmc yices"
    ],
    "environment": [
      {
        "file": "tests/proofs/sequencer_walk.sv",
        "module": "sequencer_walk",
        "connect": {
          "height_m1": "u_config.config_pic_height_m1",
          "count_context": "u_sequencer.count_context",
          "count_component": "u_sequencer.count_component",
          "count_row": "u_sequencer.count_row",
          "row_y": "row_y",
          "stage_a_valid": "u_sequencer.stage_a_valid",
          "stage_a_group_end": "u_sequencer.stage_a_group_end",
          "valid_0": "u_sequencer.context_valid[0]",
          "valid_1": "u_sequencer.context_valid[1]",
          "row_top_0": "u_sequencer.g_context[0].stored_row_top",
          "row_top_1": "u_sequencer.g_context[1].stored_row_top",
          "tall_0": "u_sequencer.g_context[0].stored_tall",
          "tall_1": "u_sequencer.g_context[1].stored_tall",
          "line_y_first_0": "u_sequencer.g_context[0].stored_line_y_first",
          "line_y_first_1": "u_sequencer.g_context[1].stored_line_y_first",
          "clk": "core_clk",
          "reset": "core_reset"
        }
      },
      {
        "file": "tests/proofs/address_rows.sv",
        "module": "address_rows",
        "check": 0,
        "connect": {
          "row_bottom": "u_address.row_bottom",
          "geometry_valid": "u_sequencer.geometry_valid",
          "walk_tile_x": "u_sequencer.walk_tile_x",
          "walk_tile_y": "u_sequencer.walk_tile_y",
          "walk_list": "u_sequencer.walk_list",
          "window_right": "u_address.window_right"
        }
      },
      {
        "file": "tests/proofs/picture_size_stable.sv",
        "module": "picture_size_stable",
        "connect": {
          "clk": "core_clk",
          "reset": "core_reset",
          "width_m1": "u_config.config_pic_width_m1",
          "height_m1": "u_config.config_pic_height_m1",
          "valid_0": "u_sequencer.context_valid[0]",
          "valid_1": "u_sequencer.context_valid[1]"
        },
        "check": 0
      },
      {
        "file": "tests/proofs/apb_pace.sv",
        "module": "apb_pace",
        "check": 0,
        "connect": {
          "clk": "core_clk"
        }
      }
    ],
    "claim": "the sequencer keeps the line-row rules that 22-cache assumes",
    "depth": 3,
    "sources": [
      "tests/proofs/ref_cache_release.sv"
    ]
  },
  {
    "name": "27-sequencer",
    "role": "property",
    "unit": "prattle_mc",
    "change": "a context is released only after rows at each of its line offsets have issued, each reading both lines",
    "clock": "core_clk",
    "reset": "core_reset",
    "cut": [
      "u_core_reset",
      "u_apb",
      "u_apb_reset",
      "u_core_reset_apb",
      "u_axi_read",
      "u_axi_reset",
      "u_ref_cache",
      "u_aligner",
      "u_hfilter",
      "u_vfilter",
      "u_weighted",
      "u_output"
    ],
    "hold": {
      "scan_en": "1'b0"
    },
    "expose": [
      "core_reset",
      "context_load",
      "context_load_index",
      "load_line_y_count_m1",
      "context_release",
      "context_release_index",
      "row_issue",
      "lookup_context",
      "lookup_line_offset",
      "lookup_present",
      "apb_request",
      "apb_request_write",
      "apb_request_address",
      "apb_request_wdata",
      "u_config.config_pic_width_m1",
      "u_config.config_pic_height_m1",
      "u_sequencer.context_valid[0]",
      "u_sequencer.context_valid[1]",
      "u_sequencer.count_context",
      "u_sequencer.count_component",
      "u_sequencer.count_row",
      "row_y",
      "u_sequencer.stage_a_valid",
      "u_sequencer.stage_a_group_end",
      "u_sequencer.g_context[0].stored_row_top",
      "u_sequencer.g_context[1].stored_row_top",
      "u_sequencer.g_context[0].stored_tall",
      "u_sequencer.g_context[1].stored_tall",
      "u_sequencer.g_context[0].stored_line_y_first",
      "u_sequencer.g_context[1].stored_line_y_first",
      "lookup_component",
      "head_valid",
      "tile_tall",
      "tile_row_top",
      "u_address.row_bottom",
      "u_sequencer.geometry_valid",
      "u_sequencer.walk_tile_x",
      "u_sequencer.walk_tile_y",
      "u_sequencer.walk_list",
      "tile_window_left",
      "u_address.window_right",
      "tile_line_x_left",
      "tile_line_x_right",
      "tile_even_right",
      "u_sequencer.g_context[0].stored_even_right",
      "u_sequencer.g_context[1].stored_even_right",
      "lookup_even_right",
      "load_line_x_left",
      "load_line_x_right"
    ],
    "check_environment": true,
    "engines": [
      "smtbmc yices"
    ],
    "environment": [
      {
        "file": "tests/proofs/sequencer_lines.sv",
        "module": "sequencer_lines",
        "connect": {
          "height_m1": "u_config.config_pic_height_m1",
          "count_context": "u_sequencer.count_context",
          "count_component": "u_sequencer.count_component",
          "count_row": "u_sequencer.count_row",
          "row_y": "row_y",
          "stage_a_valid": "u_sequencer.stage_a_valid",
          "stage_a_group_end": "u_sequencer.stage_a_group_end",
          "valid_0": "u_sequencer.context_valid[0]",
          "valid_1": "u_sequencer.context_valid[1]",
          "row_top_0": "u_sequencer.g_context[0].stored_row_top",
          "row_top_1": "u_sequencer.g_context[1].stored_row_top",
          "tall_0": "u_sequencer.g_context[0].stored_tall",
          "tall_1": "u_sequencer.g_context[1].stored_tall",
          "line_y_first_0": "u_sequencer.g_context[0].stored_line_y_first",
          "line_y_first_1": "u_sequencer.g_context[1].stored_line_y_first",
          "clk": "core_clk",
          "reset": "core_reset",
          "even_right_0": "u_sequencer.g_context[0].stored_even_right",
          "even_right_1": "u_sequencer.g_context[1].stored_even_right"
        }
      },
      {
        "file": "tests/proofs/address_rows.sv",
        "module": "address_rows",
        "check": 0,
        "connect": {
          "row_bottom": "u_address.row_bottom",
          "geometry_valid": "u_sequencer.geometry_valid",
          "walk_tile_x": "u_sequencer.walk_tile_x",
          "walk_tile_y": "u_sequencer.walk_tile_y",
          "walk_list": "u_sequencer.walk_list",
          "window_right": "u_address.window_right"
        }
      },
      {
        "file": "tests/proofs/picture_size_stable.sv",
        "module": "picture_size_stable",
        "connect": {
          "clk": "core_clk",
          "reset": "core_reset",
          "width_m1": "u_config.config_pic_width_m1",
          "height_m1": "u_config.config_pic_height_m1",
          "valid_0": "u_sequencer.context_valid[0]",
          "valid_1": "u_sequencer.context_valid[1]"
        },
        "check": 0
      },
      {
        "file": "tests/proofs/apb_pace.sv",
        "module": "apb_pace",
        "check": 0,
        "connect": {
          "clk": "core_clk"
        }
      }
    ],
    "claim": "the sequencer keeps the line-row rules that 27-cache assumes",
    "depth": 3,
    "sources": [
      "tests/proofs/ref_cache_evictable.sv"
    ]
  },
  {
    "name": "11",
    "role": "control",
    "unit": "pmc_vfilter",
    "change": "build/eco/source/rtl/pmc_vfilter.sv:162, row_emit_h2 inverted in 'lane_valid_h2 & row_emit_h2' of g_column[1]",
    "mutation": {
      "select": "t:$and a:src=*pmc_vfilter.sv:162* %i w:g_column?1?.u_column.lane_emit_h2 %ci1 %i",
      "mode": "inv",
      "port": "B",
      "bit": 0
    },
    "hold": {
      "scan_en": "1'b0"
    },
    "expose": [
      "g_column?2?.u_column.mode_next",
      "g_column?2?.u_column.forward_next",
      "g_column?2?.u_column.backward_next",
      "g_column?2?.u_column.mode_h2",
      "g_column?2?.u_column.forward_h2",
      "g_column?2?.u_column.luma_backward_h2",
      "g_column?2?.u_column.chroma_backward_h2"
    ],
    "environment": {
      "file": "tests/proofs/vfilter_environment.sv",
      "module": "vfilter_environment",
      "connect": {
        "mode_next": "g_column[2].u_column.mode_next",
        "forward_next": "g_column[2].u_column.forward_next",
        "backward_next": "g_column[2].u_column.backward_next",
        "mode_h2": "g_column[2].u_column.mode_h2",
        "forward_h2": "g_column[2].u_column.forward_h2",
        "luma_backward_h2": "g_column[2].u_column.luma_backward_h2",
        "chroma_backward_h2": "g_column[2].u_column.chroma_backward_h2"
      }
    },
    "claim": "",
    "method": "sequential"
  },
  {
    "name": "tag-compare",
    "role": "control",
    "unit": "pmc_ref_cache",
    "change": "build/eco/source/rtl/pmc_ref_cache.sv:195, tag_valid[4] stuck at 1 in 'tag_valid[index] && !(fill_failed[index] && evictable[index])' of hit_left_vector",
    "mutation": {
      "select": "t:$logic_and a:src=*pmc_ref_cache.sv:195.* %i",
      "connection": [
        "A",
        "\\tag_valid [4]"
      ],
      "mode": "const1",
      "port": "A",
      "bit": 0
    },
    "hold": {
      "scan_en": "1'b0"
    },
    "method": "sequential",
    "claim": "",
    "expose": [
      "pinned",
      "filling"
    ],
    "environment": {
      "file": "tests/proofs/ref_cache_evictable.sv",
      "module": "ref_cache_evictable",
      "connect": {}
    }
  },
  {
    "name": "11-step",
    "role": "control",
    "unit": "pmc_vfilter",
    "change": "build/eco/source/rtl/pmc_vfilter.sv:162, row_emit_h2 inverted in 'lane_valid_h2 & row_emit_h2' of g_column[1]",
    "mutation": {
      "select": "t:$and a:src=*pmc_vfilter.sv:162* %i w:g_column?1?.u_column.lane_emit_h2 %ci1 %i",
      "mode": "inv",
      "port": "B",
      "bit": 0
    },
    "hold": {
      "scan_en": "1'b0"
    },
    "expose": [
      "g_column?2?.u_column.mode_next",
      "g_column?2?.u_column.forward_next",
      "g_column?2?.u_column.backward_next",
      "g_column?2?.u_column.mode_h2",
      "g_column?2?.u_column.forward_h2",
      "g_column?2?.u_column.luma_backward_h2",
      "g_column?2?.u_column.chroma_backward_h2"
    ],
    "environment": {
      "file": "tests/proofs/vfilter_environment.sv",
      "module": "vfilter_environment",
      "connect": {
        "mode_next": "g_column[2].u_column.mode_next",
        "forward_next": "g_column[2].u_column.forward_next",
        "backward_next": "g_column[2].u_column.backward_next",
        "mode_h2": "g_column[2].u_column.mode_h2",
        "forward_h2": "g_column[2].u_column.forward_h2",
        "luma_backward_h2": "g_column[2].u_column.luma_backward_h2",
        "chroma_backward_h2": "g_column[2].u_column.chroma_backward_h2"
      }
    },
    "claim": "",
    "method": "correspondence"
  }
]
