{
    "layers": {
        "Metal1": {
            "layer": 8, "datatype": 0, "name": "Metal1", "space_to_outline": 5.0,
            "non-opc": {"datatype": 22, "width": [5.0], "height": [2.0],
                        "space_to_fill": 1.78, "space_to_non_fill": 0.6}
        }
    }
}
