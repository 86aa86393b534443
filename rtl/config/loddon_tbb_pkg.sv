// Build configuration of loddon_tbb: one radix-2 butterfly. Each design's file list holds one such package.
package design_pkg; localparam int BUTTERFLIES = 1; endpackage
