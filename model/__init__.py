"""Iringa-DMC reference model"""
